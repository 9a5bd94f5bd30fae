Partition route with the new clock trees
========================================

Run ``route-port-9`` took the partition from its floorplan to its final
database, GDS and timing views with the tree of ``cts-port-10`` (pin
buffers, a BUFx16f tree, LVT gates that drive their first branches), with
``make views-port THREADS=8``. The stages up to global route ran at commit
576b6d1 in the session before; the detailed route, the ECO and the rest
resumed from the saved global route at commit 7a983ab, whose only change
to the partition's flow is the ECO's slew margin (below). They ran beside
the top's router at 7 threads.

Stages
------

.. code-block:: text

   cts: clk_core mean arrival 292.8 ps, registers 289.4 to 295.1 ps
   cts: clk_half mean arrival 288.4 ps, registers 250.8 to 314.7 ps
   repair: SS setup worst 11.5 ps, total 0.0 ps; hold worst 12.8 ps, total 0.0 ps
   groute: SS setup worst 6.3 ps, total 0.0 ps; hold worst 11.0 ps, total 0.0 ps
   groute: FF setup worst 198.8 ps, total 0.0 ps; hold worst 10.0 ps, total 0.0 ps
   route: 18 violations left by the router
   eco_1_before: SS setup worst -45.1 ps, total -813.2 ps; hold worst 20.1 ps, total 0.0 ps
   eco: 0 clock gates moved to the LVT cells
   eco_1_repaired: SS setup worst 10.8 ps, total 0.0 ps; hold worst 20.1 ps, total 0.0 ps
   eco: 348 cells added, 416 new or moved, 655 nets changed
   eco: 11 violations left by the router
   antenna: 0 nets violate
   final: SS setup worst -8.6 ps, total -25.2 ps; hold worst 25.2 ps, total 0.0 ps
   final: FF setup worst 183.7 ps, total 0.0 ps; hold worst 2.5 ps, total 0.0 ps
   final: cells 35880, cell area 5473.0 um2, core 9761.3 um2, utilization 56.1%

The first detailed route took 1 h 24 min over 11 iterations (18,444 markers
after the first, 18 after the last, peak 14.8 GB). The ECO's router took
1 h 26 min (22,112 after the first, 11 after its iteration 10, peak
16.4 GB).

What changed against route-port-8
---------------------------------

- Slew: the ECO's ``repair_design`` now repairs to 15% under the limit
  (7a983ab), since the ECO's reroute left ten pins of route-port-8 up to
  11% over it. It found 198 pins under the margin and added 244 buffers.
  The final stage's report lists no slew, capacitance or fanout violation
  (route-port-8: 10 slew pins at SS).
- Setup at SS went from -22.5 ps to -8.6 ps (TNS -574.0 ps to -25.2 ps).
  The worst paths are now ``adm_queue[3]`` into the enables of
  ``u_admission``'s clock gates (-8.6, -8.0, -7.7 ps) and ``rst_core_n``
  into them (-0.4 ps); with the gates on LVT from the tree stage, the ECO
  had no gate left to swap.
- Hold at FF is +2.5 ps (route-port-8: +8.4 ps).
- 35,880 cells and 5,473.0 um2 (route-port-8: 36,936 and 5,506.6 um2).

The final stage's clock report gives clk_core latencies of 158.3 to
309.1 ps at SS, from ``u_out/word_data[59]`` to
``u_gearbox/data_select[11]``; why that output register is clocked so early
was not read in this run.

Left open
---------

The router left 11 markers, 8 shorts and 3 end-of-line keep-outs, nine of
them on M2 inside ``u_admission`` around (41 to 43, 37 to 43) um, one on a
clock leaf net and one between ``net316`` and VDD on M4. A try at mending
them on the routed database (global route incremental, the marked nets'
wires destroyed, the router run again) stopped on DRT-1231 at a scan-enable
pin; with that pin's net destroyed too, the router's first iteration was at
353 markers at 90% and was stopped. The ECO's router may now run up to
twenty iterations (30ae945), which the next run of the ECO uses.
