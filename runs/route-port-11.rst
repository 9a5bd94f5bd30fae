A second ECO round on the partition
===================================

Run ``route-port-11`` continued ``route-port-10`` with ``make views-port
ECO_ROUNDS=2 THREADS=8`` at commit 3b4c5bd (the partition's flow as in
``route-port-10``): a second round of the ECO, which repairs the first
round's global-route database with the parasitics of its routed result at
a setup margin of 25 ps, and routes the partition again from the guides;
then antenna check, fill, final stage and views. No second round had run
before. It ran beside the partition's sign-off run, the top's global route
at 4 threads and a CI run.

.. code-block:: text

   eco_2_before: SS setup worst -8.6 ps, total -24.9 ps; hold worst 25.2 ps, total 0.0 ps
   eco_2_before: FF setup worst 183.7 ps, total 0.0 ps; hold worst 2.4 ps, total 0.0 ps
   eco_2_repaired: SS setup worst 16.9 ps, total 0.0 ps; hold worst 25.2 ps, total 0.0 ps
   eco: 55 cells added, 111 new or moved, 112 nets changed
   markers after each iteration: 22320 7553 7174 1379 681 353 290 143 72 67 44 32 25 25 3 0
   eco: 0 violations left by the router
   antenna: 0 nets violate
   final: SS setup worst -0.4 ps, total -0.4 ps; hold worst 20.0 ps, total 0.0 ps
   final: FF setup worst 186.9 ps, total 0.0 ps; hold worst 7.3 ps, total 0.0 ps
   final: cells 35935, cell area 5479.1 um2, core 9761.3 um2, utilization 56.1%

The router ended at its iteration 15 with no marker, after 1 h 24 min
(peak 15.9 GB). The second round took setup at SS from -8.6 to -0.4 ps
and hold at FF from +2.4 to +7.3 ps, for 55 cells.

As after the first round, the new route gave back most of what the repair
won: +16.9 ps on the repair's estimate, -0.4 ps routed. The one failing
path is ``rst_core_n`` into the enable of the admission unit's clock gate
``_29348_`` at SS: the input arrives at 267 ps after the top's register
clock, crosses four gates and an OR2x6 into the enable, and the gate's
clock arrives at 172.4 ps, before the registers' (about 290 ps), so the
clock gating check has 1.9 ps less room than a register would.

Sign-off's slack and electrical checks alone (``signoff run --only
slack,electrical`` into a folder of its own) read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 212 s
   OPEN  slack        29 of 30 items passed, 212 s
           fail setup/func/SS: -0.000318 ns (at least 0), rst_core_n to u_admission/_29348_/ENA; 1 of 15833 endpoints miss, by 0.000318 ns in all

So sign-off reads -0.3 ps on one endpoint where ``route-port-10`` read
-10.0 ps on six. The flow now runs two rounds by default (``ECO_ROUNDS``).
The whole sign-off run on these files is ``signoff-port-8``.
