A third ECO round on the partition
==================================

Run ``route-port-13`` continued ``route-port-12`` with ``make views-port
ECO_ROUNDS=3 THREADS=8`` at commit ded1b9e, the first two rounds' databases
taken as they stood (``make -o`` on them). The third round repairs the
second round's global-route database with the parasitics of its routed
result at the second round's setup margin of 25 ps, and routes the
partition again from the guides. Antenna check, fill, final stage and the
views (one session a corner) followed. It ran beside the top's global
route at 4 threads and the bench's function checks.

.. code-block:: text

   eco_3_before: SS setup worst -0.4 ps, total -0.4 ps; hold worst 20.0 ps, total 0.0 ps
   eco_3_before: FF setup worst 186.9 ps, total 0.0 ps; hold worst 7.3 ps, total 0.0 ps
   eco_3_repaired: SS setup worst 9.5 ps, total 0.0 ps; hold worst 20.0 ps, total 0.0 ps
   eco: 18 cells added, 52 new or moved, 37 nets changed
   markers after each iteration: 22752 7315 7048 1558 791 386 250 223 135 82 44 20 18 17 17 17 0
   eco: 0 violations left by the router
   antenna: 0 nets violate
   final: SS setup worst 4.8 ps, total 0.0 ps; hold worst 21.5 ps, total 0.0 ps
   final: FF setup worst 186.4 ps, total 0.0 ps; hold worst 7.5 ps, total 0.0 ps
   final: cells 35953, cell area 5481.7 um2, core 9761.3 um2, utilization 56.2%

The router ended at its iteration 16 with no marker, after 59 min 49 s
(peak 16.1 GB). The round took setup at SS from -0.4 to +4.8 ps for
18 cells, and hold at FF stayed at +7.5 ps. Half of the repair's estimate
(+9.5 ps) survived the new route, where the second round kept none of its
+16.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-port-11 and 12
     - route-port-13
   * - setup at SS, final stage
     - -0.4 ps
     - +4.8 ps
   * - hold at FF, final stage
     - +7.3 ps
     - +7.5 ps
   * - cells, cell area
     - 35,935, 5,479.1 um2
     - 35,953, 5,481.7 um2
   * - router markers left
     - 0
     - 0

The whole sign-off run on these files is ``signoff-port-9``.
