Whole sign-off of the partition on route-port-8
===============================================

Run ``signoff-port-5`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes with ``-j 7``, on the views and GDS
of ``route-port-8`` (flow of commit 9bd4a4d), beside the top's detailed
route. It took 1 h 34 min. The verdict is:

.. code-block:: text

   SIGNOFF OPEN qbm_port (not signed off): 24 passed; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Only the two pending items stay open, with new figures:

.. code-block:: text

   fail setup/func/SS: -0.022524 ns (at least 0), rst_core_n to u_admission/_29326_/ENA; 92 of 15833 endpoints miss, by 0.5786 ns in all
   fail slew/func/SS: 10 pins over; worst u_rx/in_data[235]$_DFF_P_/D 0.355 ns (at most 0.32), u_rx/in_data[221]$_DFF_P_/D 0.3436 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst u_rx/in_data[235]$_DFF_P_/D 0.3329 ns (at most 0.32), u_rx/in_data[221]$_DFF_P_/D 0.3215 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst u_rx/in_data[235]$_DFF_P_/D 0.3215 ns (at most 0.32)

The shift mode reads the same slews. The pending rows ``qbm_port:slack``
and ``qbm_port:electrical`` carry these figures from this record on.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-port-4 (route-port-7)
     - signoff-port-5 (route-port-8)
   * - verdict
     - FAIL (stale pending rows)
     - OPEN
   * - setup slack, SS
     - -99.0 ps, 200 endpoints, 2.825 ns in all
     - -22.5 ps, 92 endpoints, 0.579 ns in all
   * - hold slack, FF
     - +7.6 ps
     - +8.4 ps
   * - pins over the slew limit, SS, TT, FF
     - 23, 9, 7
     - 10, 2, 1
   * - static IR drop, VDD and VSS
     - 0.24%, 0.31%
     - 0.25%, 0.31%
   * - power at SS on the workload
     - 2.723 mW
     - 2.738 mW
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - coverage, lines and branches
     - not read
     - 99.57%, 98.89%
   * - cell area
     - 5,494.8 um2
     - 5,506.6 um2

Routing, drc and lvs pass with no router marker, short or rule miss. The
mutant survivors are 7, 25 and 93 again, which ``make prove-mutants``
proves equivalent (proofs-1). The slowest slews are now the port's input
flops of ``u_rx``, and the worst setup paths all end at clock gate enables
in ``u_admission``, reached from ``rst_core_n``.

Not done
--------

- The partition's clock trees of ``cts-port-10`` are not in this run.
- The levels check has nothing to judge at this level.
