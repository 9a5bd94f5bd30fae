Whole sign-off of the partition on route-port-9
===============================================

Run ``signoff-port-6`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes with ``-j 6``, on the views and GDS
of ``route-port-9`` (commit 7a983ab), beside the top's whole run and the
top's flow. It took 1 h 27 min. The verdict is:

.. code-block:: text

   SIGNOFF FAIL qbm_port (not signed off): 21 passed; failed: routing, drc, lvs, electrical; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

What failed:

.. code-block:: text

   fail rules/Short/M2: 6 ... rules/Short/M4: 2 ... rules/Lef58EolKeepOut/M2: 3
   fail shorts: 5 shorts: VDD to net316, u_admission/_06005_ to u_admission/_11800_ to u_admission/_14854_, ...
   fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (23.24, 5.95) in qbm_port, (23.34, 5.95) in qbm_port; stock blocks have none
   fail pending/*: nothing fails under the pending row qbm_port:electrical: remove the row
   fail setup/func/SS: -0.009887 ns (at least 0), adm_queue[3] to u_admission/_29301_/ENA; 6 of 15833 endpoints miss, by 0.02905 ns in all

Routing, LVS and DRC fail on the 11 markers that the ECO's router left
(``route-port-9.rst``); the DRC's two M4 bends lie at the short between
``net316`` and VDD. Electrical failed only because its pending row had
nothing left under it: no pin is over the slew, capacitance or fanout limit
at any corner. After this run the electrical row was removed, the slack row
took the new figure, and rows for routing, LVS and DRC name the 11 markers,
so the same layout would read OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-port-5 (route-port-8)
     - signoff-port-6 (route-port-9)
   * - verdict
     - OPEN
     - FAIL (router markers, and a stale pending row)
   * - setup slack, SS
     - -22.5 ps, 92 endpoints, 0.579 ns in all
     - -9.9 ps, 6 endpoints, 0.029 ns in all
   * - hold slack, FF
     - +8.4 ps
     - +2.5 ps
   * - pins over the slew limit, SS, TT, FF
     - 10, 2, 1
     - 0, 0, 0
   * - static IR drop, VDD and VSS
     - 0.25%, 0.31%
     - 0.28%, 0.35%
   * - power at SS on the workload
     - 2.738 mW
     - 2.834 mW
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - coverage, lines and branches
     - 99.57%, 98.89%
     - 99.57%, 98.89%
   * - cell area, wire length
     - 5,506.6 um2, 336,321 um
     - 5,473.0 um2, 334,827 um

The clocks check passes on the new trees. The top's ``levels`` check needs
a partition run that says PASS on the GDS it holds; this one does not.
