Whole sign-off of the partition on route-port-7
===============================================

Run ``signoff-port-4`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes with ``-j 7``, on the views and GDS
of ``route-port-7`` (ECO script of 4e68da8, fill script of 1a398dd). It
took 1 h 18 min. The verdict is:

.. code-block:: text

   SIGNOFF FAIL qbm_port (not signed off): 21 passed; failed: routing, drc, lvs; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Routing, drc and lvs fail only on their pending rows, which route-port-4's
shorts had needed and which now match nothing:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 265 s
           fail pending/*: nothing fails under the pending row qbm_port:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 3987 s
           fail pending/*: nothing fails under the pending row qbm_port:drc: remove the row
   FAIL  routing      6 of 7 items passed, 4266 s
           fail pending/*: nothing fails under the pending row qbm_port:routing: remove the row

The three rows are removed with this record. Every other item of those
checks passed, so the routed partition has no router marker, no short and
no rule miss on the 36 windows that the deck drew.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-port-3 (route-port-4)
     - signoff-port-4 (route-port-7)
   * - setup slack, SS
     - -42.0 ps, 221 endpoints
     - -99.0 ps, 200 endpoints, 2.825 ns in all
   * - hold slack, FF
     - +3.0 ps
     - +7.6 ps
   * - pins over the slew limit, SS
     - 401
     - 23
   * - static IR drop, VDD and VSS
     - 0.255%, 0.347%
     - 0.24%, 0.31%
   * - power at SS on the workload
     - 2.758 mW
     - 2.723 mW
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 95%
   * - router markers, shorts
     - 19, 9
     - 0, 0

The worst setup path is ``adm_queue[2]`` to the enable of
``u_admission/_29269_``, through the ECO's hold buffer that route-port-7
describes. The mutant survivors are 7 and 25 on ``qbm_port_out.sv:80`` and
93 on ``qbm_port_admission.sv:55``, all in reset branches, which
``make prove-mutants`` proves equivalent (proofs-1). The gate-level runs now
use the bench of dc0b095, which judges the forwarded clocks from the first
restart.

The levels, goals and faults checks have nothing to judge at a partition.
The run wrote the partition's figures to runs/signoff.csv.
