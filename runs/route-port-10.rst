Partition rebuilt from its netlist, with the ECO's router to twenty iterations
=============================================================================

Run ``route-port-10`` rebuilt the partition on a new machine, with an empty
build folder, from synthesis to its final database, GDS and timing views:
``make place-port THREADS=8`` and then ``make views-port THREADS=8`` at
commit 769c5f8. The flow is that of ``route-port-9`` except that the ECO's
router may run up to twenty iterations (30ae945). It ran beside the top's
placement and tree runs at 4 threads each.

Stages
------

.. code-block:: text

   place: worst setup slack 4.5 ps, total negative slack 0.0 ps
   cts: clk_core mean arrival 292.8 ps, registers 289.4 to 295.1 ps
   cts: clk_half mean arrival 288.4 ps, registers 250.8 to 314.7 ps
   repair: SS setup worst 11.5 ps, total 0.0 ps; hold worst 12.8 ps, total 0.0 ps
   groute: SS setup worst 6.3 ps, total 0.0 ps; hold worst 11.0 ps, total 0.0 ps
   groute: FF setup worst 198.8 ps, total 0.0 ps; hold worst 10.0 ps, total 0.0 ps
   route: 18 violations left by the router
   eco_1_before: SS setup worst -45.1 ps, total -813.2 ps; hold worst 20.1 ps, total 0.0 ps
   eco_1_repaired: SS setup worst 10.8 ps, total 0.0 ps; hold worst 20.1 ps, total 0.0 ps
   eco: 348 cells added, 416 new or moved, 655 nets changed
   eco: 0 violations left by the router
   antenna: 0 nets violate
   final: SS setup worst -8.6 ps, total -24.9 ps; hold worst 25.2 ps, total 0.0 ps
   final: FF setup worst 183.7 ps, total 0.0 ps; hold worst 2.4 ps, total 0.0 ps
   final: cells 35880, cell area 5473.0 um2, core 9761.3 um2, utilization 56.1%

Every figure up to the ECO's repair equals ``route-port-9``'s, so the rebuild
from the netlist repeats that run at 8 threads. The first detailed route
went through the same 11 iterations to the same 18 markers, in 48 min (peak
14.2 GB) where ``route-port-9`` took 1 h 24 min beside the top's router.

The ECO's router
----------------

.. code-block:: text

   markers after each iteration: 22112 6905 6771 1272 478 242 140 125 94 73 11 9 9 0

At its iteration 10 the router stood at 11 markers, where ``route-port-9``'s
stopped at the old bound; three more iterations took it to none, in 52 min
for all fourteen (peak 16.3 GB). The antenna check found no net over the
rule, and the final stage's report lists no slew, capacitance or fanout
violation.

Timing is that of ``route-port-9`` within 0.3 ps of total slack: -8.6 ps at
SS on the same admission-unit clock gate enables, +2.4 ps of hold at FF.
The whole partition took 2 h 4 min from the netlist to its views.

The sign-off run on these files is ``signoff-port-7``.
