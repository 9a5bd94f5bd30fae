Whole sign-off of the partition on route-port-10
================================================

Run ``signoff-port-7`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes with ``-j 6``, on the views and GDS
of ``route-port-10`` (commit 769c5f8), beside the top's placement and tree
runs at 4 threads each. It took 1 h 1 min. The verdict is:

.. code-block:: text

   SIGNOFF FAIL qbm_port (not signed off): 22 passed; failed: routing, drc, lvs; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

What failed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row qbm_port:lvs: remove the row
   fail pending/*: nothing fails under the pending row qbm_port:routing: remove the row
   fail pending/*: nothing fails under the pending row qbm_port:drc: remove the row
   fail setup/func/SS: -0.009952 ns (at least 0), adm_queue[3] to u_admission/_29301_/ENA; 6 of 15833 endpoints miss, by 0.02907 ns in all

Routing, LVS and DRC fail only because their pending rows, written for the
11 router markers of ``route-port-9``, have nothing left under them: the
ECO's router of ``route-port-10`` ended with none. The three rows are
removed after this run, and the slack row takes the new figure. With them
gone the same files would read OPEN on the slack row alone; that was not
run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-port-6 (route-port-9)
     - signoff-port-7 (route-port-10)
   * - verdict
     - FAIL (router markers, a stale pending row)
     - FAIL (stale pending rows only)
   * - setup slack, SS
     - -9.9 ps, 6 endpoints
     - -10.0 ps, 6 endpoints
   * - hold slack
     - +2.5 ps
     - +2.4 ps
   * - DRC markers judged
     - 2 (M4.AUX.3)
     - 0
   * - LVS shorts
     - 5
     - 0
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - static drop, VDD and VSS
     - 0.28%, 0.35%
     - 0.28%, 0.35%
   * - power at SS
     - 2.834 mW
     - 2.834 mW

The DRC deck ran on 36 of the die's 108 windows (its sample), and 10,840
markers in 11 rules that stock blocks break too were not judged, as in the
runs before. The slack that stays open is the same as on ``route-port-9``:
``adm_queue[3]`` and ``rst_core_n`` into the enables of the admission
unit's clock gates at SS.
