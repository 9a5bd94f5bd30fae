run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-port-1,qbm_port,synthesis,3f86a53,,,,,,5388,45033,first synthesis; 7838 flops and 5688 enable muxes
synth-top-1,quillwort_bm,synthesis,d00c468,,,,,,31794,257430,partitions as black boxes; 39089 flops and 35449 enable muxes
place-port-1,qbm_port,global and detailed placement,672e05f,-12.0,-178.7,,,,6117,47373,SS with scan flops and derates and ideal clocks; 54.0% of a 203.58 x 56.16 um core
bench-1,quillwort_bm,RTL bench,e42ae81,,,,,,,,7 of 12 runs pass
bench-2,quillwort_bm,RTL bench,4df88ee,,,,,,,,11 of 12 runs pass; line_rate fails
bench-3,quillwort_bm,RTL bench,7568313,,,,,,,,12 of 12 runs pass; cells_per_cycle 0.9995; port_gbps 132.45
mutants-1,quillwort_bm,mutants,083bb8c,,,,,,,,24 of 30 and 12 of 20 control caught; 737 s
sta-top-1,quillwort_bm,synthesized netlist STA,b9a23d9,-1409,,,,,31794,257430,func at SS with ideal clocks and no wires; worst the reset gating of spill_valid and the grant-to-bank write path
banks-1,quillwort_bm,RTL bench,25b2171,,,,,,,,11 banks: line_rate passes with the fullest buffer at 13 beats against 12 at 12 banks; bank count kept at 12
bench-4,quillwort_bm,RTL bench,2c16a2f,,,,,,,,12 of 12 runs pass in 27 s; cells_per_cycle 0.9995; port_gbps 132.45; switch through drop checked
mutants-2,quillwort_bm,mutants,2c16a2f,,,,,,,,28 of 30 and 16 of 20 control caught; 648 s
synth-top-3,quillwort_bm,synthesis,wip,,,,,,27943,205966,RTL of 2c16a2f with clock gates; 40271 flops and 970 gates; partitions as black boxes
place-top-1,quillwort_bm,global and detailed placement,wip,-1997.7,,,,,,,stopped in repair; scan_en and test_mode timed on clk_core in the flow; 48581 endpoints failing
place-top-2,quillwort_bm,global and detailed placement,wip,-1711.1,,,,,,,stopped in repair; rst_core_n to spill_lane_valid not excepted; 15089 endpoints failing
place-top-3,quillwort_bm,global and detailed placement,wip,,,,,,,,failed DPL-0033: repair resized logic cells of two clock groups that the floorplan had fixed
place-top-4,quillwort_bm,global and detailed placement,wip,,,,,,,,failed DPL-0004: 483 taps in the partition channels
place-top-5,quillwort_bm,global and detailed placement,wip,-701.3,-5036942.2,,,,36193,258200,flow timing at SS; ports to partition pins left unbuffered
place-top-6,quillwort_bm,global and detailed placement,wip,-763.4,-4278349.0,,,,36332,257166,RTL of 2c16a2f; flow timing at SS; 67.6% of a 374.22 x 570 um core with macros
early-top-1,quillwort_bm,signoff --early on place-top-6,wip,,,,,,,,SIGNOFF PARTIAL; lock placement exceptions sdc constrained pass
place-top-7,quillwort_bm,global and detailed placement,wip,-668.7,-3814768.7,,,,36367,257442,repeaters on wires over 150 um; func at SS clk_core -668.7 clk_qtr -603.7 clk_half +311.2 clk_thru +60.8
place-top-8,quillwort_bm,global and detailed placement,wip,,,,,,,,failed GPL-0304 with the bands fenced; fences taken out
early-top-2,quillwort_bm,signoff --early on place-top-7,wip,,,,,,,,SIGNOFF PARTIAL; lock placement exceptions sdc constrained pass
place-top-9,quillwort_bm,global and detailed placement,wip,-589.1,-3411207.2,,,,36409,257638,scan chains grouped by clock gate; func at SS clk_core -589.1 clk_qtr -454.7 clk_half +322.3 clk_thru +60.8; no unclocked register in func or shift
early-top-3,quillwort_bm,signoff --early on place-top-9,wip,,,,,,,,SIGNOFF PARTIAL; lock placement exceptions sdc constrained pass
place-top-10,quillwort_bm,global and detailed placement,wip,-798.3,-3636146.2,,,,37415,271290,experiment: top synthesized with ABC_AREA=1 (RTL and scripts of place-top-9); 271290 cells against 257638 and WNS -798.3 against -589.1; ABC_AREA stays 0
coverage-top-1,quillwort_bm,RTL coverage,f1b936c,,,,,,,,signoff coverage passes: lines 99.85% and branches 99.02% over 12 runs
coverage-port-1,qbm_port,RTL coverage,f1b936c,,,,,,,,signoff coverage fails: branches 86.67% (lines 90.09%) with only the workload run listed
coverage-port-2,qbm_port,RTL coverage,f1b936c,,,,,,,,signoff coverage passes: lines 99.57% and branches 98.89% with all 12 runs listed
place-top-11,quillwort_bm,global placement and repair,wip,-871.4,-2230384.0,,,,,,experiment: synthesis buffers removed in the floorplan (19732) and rebuilt by repair_design; WNS after setup repair -871.4 against -585.5 in place-top-9; stopped before legalization and taken out
place-top-12,quillwort_bm,global and detailed placement,wip,-456.9,-2653445.3,,,,36454,257219,registered link offers and credit returns in the ingress; func at SS clk_core -456.9 clk_qtr -420.5 clk_half +255.6 clk_thru +121.3
bench-5,quillwort_bm,RTL bench,811bbab,,,,,,,,12 of 12 runs pass; cells_per_cycle 0.9990; port_gbps 135.39; first beat within 8 cycles
mutants-3,quillwort_bm,mutants,811bbab,,,,,,,,27 of 30 and 17 of 20 control caught; new survivor 21 (release announce phase in qbm_clock_gen); survivors 4 24 92 96 103
synth-top-4,quillwort_bm,synthesis,811bbab,,,,,,,206045,40988 flops and 972 clock gates; synthesis-only STA at SS with ideal clocks and no wires: clk_core +36.1 ps and clk_qtr +396.8 ps before the last two registers were added
route-port-1,qbm_port,detailed route to views,wip,-38.2,-977.2,1.2,0,2003,5642,39164,router stopped after 4 iterations; M2 derated 45% at global route; final SS setup -38.2 FF hold +1.2; 62.0% of 163.62 x 56.16 um
place-top-13,quillwort_bm,global and detailed placement,811bbab,-316.6,-745968.5,,,,36385,255790,chains end on the side of their ports; func at SS clk_core -316.6 clk_qtr +109.4 clk_half +425.7 clk_thru +195.7 pclk +5184.8
place-top-14,quillwort_bm,global and detailed placement,811bbab,-265.6,-706827.9,,,,36398,255878,repair of every violating endpoint at placement (33 min); not kept
place-top-15,quillwort_bm,global and detailed placement,wip,-338.9,-1022180.6,,,,36357,256150,register copies for the ingress ports (taken out again) and tied scan_out buffers removed; no scan_out path fails
checks-1,both,four-state scan shift targets,947708c,,,,,,,,fourstate testbench checks pass and 13 RTL assertions fail on unknown values; scan shift 5 partition chains and 72 top chains 0 bits wrong; partition utilization 61.7% (target 58%); top SLVT 19.5%; channels 10 um
signoff-port-1,qbm_port,whole signoff run on route-port-1,1bdb6c5,-38.5,-726.0,1.2,,112,,,SIGNOFF FAIL: gatesim routing lvs slack electrical ir drc record; 19 checks pass
eco-port-1,qbm_port,post-route ECO round 1 on route-port-1,wip,-35.8,,7.3,0,224,,,router 71 min to 224 markers; func SS setup -35.8 over 257 endpoints in u_admission; round 2 not finished
place-top-16,quillwort_bm,global and detailed placement,fb90dc4,-277.8,-573025.9,,,,36458,257748,rebuilt on a new machine with 6 threads; all 6108 failing endpoints in the ingress; new worst u_ingress/lane_data <- sent_port
bench-6,quillwort_bm,RTL bench,wip,,,,,,,,12 of 12 runs pass in 20.6 s (protocol 6.1 s from 40.5 s); cells_per_cycle 0.9990; port_gbps 135.39; paced sources; line_rate_long passes and fails with +burst
mutants-5,qbm_port,mutants,fb90dc4,,,,,,,,26 of 30 and 14 of 20 control caught; survivors 7 12 22 25 91 93 94 96 97 109; 1510 s
mutants-6,quillwort_bm,mutants,fb90dc4,,,,,,,,28 of 30 and 18 of 20 control caught; survivors 4 24 92 103; 2049 s
mutants-7,qbm_port,mutants,wip,,,,,,,,28 of 30 and 19 of 20 control caught with the new checks in spill reset_alone reset_phase; survivors 7 25 (proved invisible at the top) and 93; 1439 s
mutants-8,quillwort_bm,mutants,wip,,,,,,,,28 of 30 and 18 of 20 control caught; survivors 4 24 92 103 as in mutants-6; 2113 s
bench-7,quillwort_bm,RTL bench,wip,,,,,,,,12 of 12 runs pass; 81.6 s at load 19 and 44.8 s at load 9 against 40 (protocol 26.5 s with unchanged cycles); cells_per_cycle 0.9990; port_gbps 135.39; unlisted spill_stall fails (ready falls)
bench-8,quillwort_bm,RTL bench,b2a4dc4,,,,,,,,12 of 12 runs pass in 38.5 s together at a load near 12 (spill 6.4 s and protocol 10.2 s); paced sources and the mutant checks merged; cells_per_cycle 0.9990; port_gbps 135.39
place-port-3,qbm_port,global and detailed placement,wip,10.4,0.0,,,,4918,33318,175.50 x 56.16 um outline from the 18% growth of route-port-1; density 53% and u_admission padded one site at legalization; 50.4% utilization; densest bin over u_admission 14.4 pins/um2 against 16.2 at density 58%
route-port-2,qbm_port,detailed route (killed in iteration 2),wip,1.4,0.0,9.8,0,5702,,,flow timing at global route (SS setup and FF hold); 19389 and 5702 markers after router iterations 0 and 1 against 24622 and 10050 in route-port-1; router killed by signal 9 at 14.1 GB; 4915 hold buffers at repair
cts-port-3,qbm_port,tree and repair,wip,3.5,0.0,7.5,,,,,experiment on route-port-2's tree: chains restitched leaf by leaf; 1229 hold buffers against 4915 but scan nets 83938 um against 32256; global route kept overflow after 59 extra iterations and was stopped; not kept
cts-port-4,qbm_port,tree repair and global route,wip,3.4,0.0,8.4,51,,,,experiment on route-port-2's tree: chains restitched leaf by leaf along the scan stage's path; 1661 hold buffers against 4915; scan nets 52140 um against 32256; global route failed with 51 overflow (GRT-0116) at 45.90% usage against 41.47%; not kept
cts-top-1,quillwort_bm,clock tree,wip,,,,,,,,hand trunk of BUFx12 with all 15 taps matched: taps 272 to 460 ps before padding and 560 ps after (131 buffers); stopped hanging the SRAM clocks on a dummy load
cts-top-2,quillwort_bm,clock tree,wip,,,,,,,,BUFx24 hubs; partition spine and forwarded taps matched; estimator and spill placed far from their bands gave north and south registers 1561.7 and 1483.2 ps; stopped on all_fanin
cts-top-3,quillwort_bm,clock tree,wip,,,,,,,,north and south groups moved to their registers; stopped in the trunk's seventh round with matched taps creeping from 311 to 367 ps by rounded pad counts
cts-top-4,quillwort_bm,clock tree,wip,-916.0,-1321549.7,-732.1,,,,,SRAM pins on leaf nets: g_bank[11] clocked at 1363 ps and its read paths -444 ps; SS only
cts-top-5,quillwort_bm,clock tree,wip,-916.0,-1163101.3,-732.1,,,,,kept; SRAM pins on own buffers; partition pins 338.3 to 359.7 ps; clk_core registers mean 828.5 max 1067.8 ps; SS setup and hold; FF hold -422.5 ps at the repair stage's start
repair-top-1,quillwort_bm,repair after the tree,wip,-435.5,-1291513.5,,,,,,stopped: setup repair at the worst endpoint (clock gate enable u_estimator/_31595_/ENA) made no step in 20 minutes; repair_design with 150 um wires took WNS from -916.0 to -435.5
repair-top-2,quillwort_bm,repair after the tree,wip,-435.2,-1269743.7,-422.6,,,,,slew capacitance and long wires only; no setup or hold repair; SS hold -731.1; FF setup -29.5; 303 electrical violations left (scan_in port nets up to 2921 ps slew)
groute-top-1,quillwort_bm,global route,wip,,,,,,,,stopped in pin_access with DRT-0073: partitions placed off the M4 track grid (y 25.36 um and a 66.16 um step against a 0.048 um pitch)
groute-top-2,quillwort_bm,global route,wip,,,,,,,,without pin_access; still in the router's extra iterations against overflow when recorded; clock nets routed as signals (SDC read after routing)
place-top-17,quillwort_bm,global and detailed placement,wip,-216.3,-369207.1,,,,36644,254099,"experiment: ingress retimed with a cycle for each long wire (working tree on fb90dc4); line_rate and free_low fail on it, so not kept"
coverage-top-2,quillwort_bm,RTL coverage,7992f7f,,,,,,,,signoff coverage passes on the bench of bench-8: lines 99.86% (2098 of 2101) and branches 98.94%
coverage-port-3,qbm_port,RTL coverage,7992f7f,,,,,,,,signoff coverage passes on the bench of bench-8: lines 99.57% (231 of 232) and branches 98.89%
bench-9,quillwort_bm,RTL bench,4440c16+tb,,,,,,,,12 of 12 runs pass in 32.2 s (make sim THREADS=2; 27.4 s before); scan_en and test_mode held at 0 in every run; workload spills from every port with 5760 of 6144 bank addresses live; cells_per_cycle 0.9990; port_gbps 135.39; signoff lock design bench pass at both levels
checks-2,qbm_port,scan shift,4440c16+tb,,,,,,,,shift on 4_scan.odb of make scan-port: 5 chains 0 bits wrong; test pins 5 changes nearest 8 ns before an edge 0 faults; broken test pins fail with 2 faults and 0 chains wrong
mutants-9,quillwort_bm,mutant netlist runs of 4 and 92 only,4440c16+tb,,,,,,,,neither caught; 92 changes no run output; 4 moves cycles and port_gbps 132.45 against 135.39
place-top-18,quillwort_bm,global and detailed placement,4440c16+flow,-254.4,-641241.4,,,,36528.1,256005,new synthesis and 175.50 um partition outline; partitions on the M4 grid with 9.984 um channels and the stack at 25.392 um; every failing endpoint in the ingress
cts-top-6,quillwort_bm,clock tree,4440c16+flow,,,,,,,,gates split and group flops on late taps; not kept: register taps read up to 500 ps early after the tree builder and were over-padded
cts-top-7,quillwort_bm,clock tree,4440c16+flow,,,,,,,,stopped: same early reads with the SDC read again
cts-top-8,quillwort_bm,clock tree,4440c16+flow,,,,,,,,stopped: same early reads after touching the trunk nets
cts-top-9,quillwort_bm,clock tree,4440c16+flow,-923.1,-1109932.0,-276.3,,,,,kept; clk_core mean 673.4 max 895.1 ps; partition pins 331.0 to 347.8 ps; port register spread 17.8 ps; related skew up to 256.0 ps; FF hold -271.4 ps at repair start
repair-top-3,quillwort_bm,repair after the tree,4440c16+flow,-394.3,-1158656.6,,,,,,stopped: setup repair made no step in 7 minutes at u_ingress/u_arbiter/bank_wr_en[6] after repair_design (285 buffers)
repair-top-4,quillwort_bm,repair after the tree,4440c16+flow,,,-280.4,,,,,stopped: hold repair found 18160 endpoints and printed no progress in 30 minutes; no database
groute-top-3,quillwort_bm,global route,4440c16+flow,,,,,,,,experiment on cts-top-9 without repair; SDC read before routing; pin access without DRT-0073; still running when recorded
synth-top-5,quillwort_bm,synthesis,wip,,,,,,26802,185570,51648 flops; write slots beside the banks first version; own synthesis-only STA clk_core +278.8 ps with the partitions as black boxes without arcs
place-top-19,quillwort_bm,global and detailed placement,wip,-187.5,-21640.3,,,,36633,238213,write slots beside the banks; 720 failing endpoints; worst u_ingress/link_* <- link_gnt
synth-top-6,quillwort_bm,synthesis,wip,,,,,,26190,169732,52713 flops; one-hot FIFO read pointer and link pass from link_port; synthesis-only clk_core +271.8 ps
place-top-20,quillwort_bm,global and detailed placement,wip,-138.5,-14299.4,,,,36131,223241,535 failing endpoints; worst u_ingress/link_* <- port offer_valid
synth-top-7,quillwort_bm,synthesis,wip,,,,,,26246,170715,52725 flops; registered copy of offer_valid; synthesis-only clk_core +278.8 ps
place-top-21,quillwort_bm,global and detailed placement,wip,-75.3,-5923.3,,,,36296,224305,325 failing endpoints and 7 beyond -44.4: port credit <- fifo_rd; link_cells <- offer_seen; two in the estimator
synth-top-8,quillwort_bm,synthesis,wip,,,,,,26360,170658,53157 flops; offer fields copied beside the link arbiter (not kept)
place-top-22,quillwort_bm,global and detailed placement,wip,-300.8,-22877.8,,,,36467,224532,experiment: copied offer fields pulled toward the ports; not kept
bench-10,quillwort_bm,RTL bench,wip,,,,,,,,12 of 12 in 24.5 s on the bench before bench-9; cells_per_cycle 0.9998; port_gbps 133.14 (135.39 in bench-8); first beat within 8; spill_stall still fails
bench-11,quillwort_bm,RTL bench,wip,,,,,,,,ingress of place-top-21 with the estimator's reset and sweep-mark copies on the bench of bench-9: 12 of 12 in 26.7 s; cells_per_cycle 0.9998; port_gbps 133.14; four-state passes
synth-top-9,quillwort_bm,synthesis,wip,,,,,,26258.7,170741,52728 flops; RTL of bench-11; early-top PARTIAL with no failure
route-port-4,qbm_port,detailed route,4440c16,-42.0,-2438.4,3.0,0,23,5712.4,39994,groute no overflow and SS +1.0 ps; detailed route 10 iterations 1 h 53 min peak 15.6 GB 23 markers; ECO round 1 stopped with DRT-1231 twice (also with neighbours' nets rerouted); views and GDS from the router's database without ECO; utilization 58.3% (make targets-port passes); 4914 hold buffers
checks-3,qbm_port,scan shift,4440c16,,,,,,,,make scan-shift-port on the routed final.odb of route-port-4: 5 chains (4 clk_half of 1916 flops and 1 clk_core of 180) 0 bits wrong
place-top-23,quillwort_bm,global and detailed placement,9a6706f,-163.1,-8388.9,,,,36294.7,224171,RTL of bench-11 with THREADS=6: worst u_ingress/link_* <- u_ingress/offer_seen[7] as in place-top-21 (-59.4 ps there at 4 threads); repair stopped on link_meta
mutants-10,quillwort_bm,mutants,9a6706f,,,,,,,,signoff lock design bench mutants -j 6: bench 17 of 17; 29 of 30 and 18 of 20 control caught; survivors 24 (multiplier reset constant; proved by make prove-mutants) 106 and 109 (no test); 1832 s
signoff-port-2,qbm_port,signoff,4440c16,-42.0,-2425,,,,,,whole run -j 4 on route-port-4 without ECO: lvs 9 shorts; electrical 401 slew pins at SS; slack -42.0 ps; placement size structure design crossings grid equiv power parasitics corners pass; drc routing ir gatesim bench coverage mutants record unfinished when runs were ended
synth-top-10,quillwort_bm,synthesis,wip,,,,,,26359.7,170900,52887 flops; link fields taken a cycle after the pick and the FIFO head's control fields in flops; early-top PARTIAL with no failure
bench-12,quillwort_bm,RTL bench,wip,,,,,,,,RTL of place-top-24: 12 of 12 in 22.1 s; cells_per_cycle 0.9998; port_gbps 133.14; first beat within 8; four-state passes
place-top-24,quillwort_bm,global and detailed placement,wip,-20.2,-156.0,,,,36374.3,224533,44 failing endpoints and none beyond -44.4; worst u_link/stat_count <- u_apb_bridge/stat_addr; link_* +51.4 ps and credit +40.8 ps
bench-13,quillwort_bm,RTL bench,wip,,,,,,,,12 of 12 runs pass in 21.4 s (make sim THREADS=3; 26.7 s on 35a9a65); reset_alone drops into every queue after its core reset and checks all 512 DROP_PACKETS against the model; reset_phase holds rst_apb_n over part of a sweep and needs class 5 to keep spilling; cells_per_cycle 0.9998; port_gbps 133.14
mutants-11,quillwort_bm,mutant netlist runs of 106 109 28 91,wip,,,,,,,,netlist of mutants-10 with the bench of bench-13: 106 caught by reset_alone and 109 by reset_phase; 28 and 91 still caught by reset_alone; both runs pass with no mutant
coverage-top-3,quillwort_bm,RTL coverage,wip,,,,,,,,signoff coverage passes on the bench of bench-13: lines 99.85% (1943 of 1946) and branches 99.03% (711 of 718); the spill threshold from SPILL_DELAY times the rate is never above its floor; 938 s
coverage-port-4,qbm_port,RTL coverage,wip,,,,,,,,signoff coverage passes on the bench of bench-13: lines 99.57% (231 of 232) and branches 98.89% (89 of 90); 1048 s
mutants-12,quillwort_bm,mutants,wip,,,,,,,,signoff lock design bench mutants -j 3 on the bench of bench-13: bench 17 of 17 with 23.2 s of simulation; 29 of 30 and 20 of 20 control caught; draw of mutants-10; survivor 24 (proved by make prove-mutants; not run again); 2526 s
mutants-13,qbm_port,mutants,wip,,,,,,,,signoff lock design bench mutants -j 3 on the bench of bench-13: bench 16 of 16 with 18.8 s of simulation; 28 of 30 and 18 of 20 control caught; survivors 7 25 93 (proved as in mutants-7) and 91 (truncation at buffer entry 4; caught by spill in mutants-7; survives the bench of 35a9a65 as well; no test); 2222 s
bench-14,quillwort_bm,RTL bench,87be952,,,,,,,,RTL of c7f56df with the bench of 87be952: 12 of 12 in 18.8 s (make sim THREADS=4); cells_per_cycle 0.9998; port_gbps 133.14; first beat within 8; make fourstate passes
mutants-14,quillwort_bm,mutants,87be952,,,,,,,,signoff lock design bench mutants -j 4 --record: bench 17 of 17; 29 of 30 and 20 of 20 control caught; survivor 24 (proved by make prove-mutants on the earlier RTL); 2207 s
mutants-15,qbm_port,mutants,87be952,,,,,,,,signoff lock design bench mutants -j 3 --record: bench 16 of 16; 28 of 30 and 18 of 20 control caught; survivors 7 25 93 (proved) and 91 (no test: a truncated packet at buffer entry 4 without its end mark); 1925 s
signoff-port-3,qbm_port,signoff,35a9a65,-42.0,-2425,3.0,,19,5712.4,39994,whole run -j 3 --record on route-port-4 without ECO: SIGNOFF FAIL; failed gatesim (bench judges the forwarded clocks before the first reset) routing (11 shorts) drc (2 M4.AUX.3); open lvs slack electrical; 20 pass; IR 0.347%; 2.758 mW; 2 h 21 min
cts-port-5,qbm_port,tree and repair,wip,3.1,0.0,10.6,,,,,experiment on route-port-4's placement: 75 delay buffers ahead of early clock gates (gated means -7.2 to +17.8 ps from the free registers'); hold buffers 5518 against 4914; not kept
cts-port-6,qbm_port,tree and repair,wip,,,,,,,,experiment: chains reordered after the tree with the leaves in the median order of their registers; 1627 hold buffers; not routed; not kept
cts-port-7,qbm_port,tree repair and global route,wip,,,,95,,,,experiment: leaves and their parents in median order; 709 hold buffers; chains 49886 um against 25124; global route overflow 95 (GRT-0116); not kept
cts-port-8,qbm_port,tree repair and global route,wip,3.8,0.0,9.2,13,,,,experiment: parents in median order and leaves by nearest neighbour; 877 hold buffers; chains 40165 um; global route overflow 13 at x = 44.5 um (GRT-0116); not kept
route-port-5,qbm_port,tree repair and global route,wip,-35.4,-1676.7,,0,,,36624,"chains reordered leaf by leaf by nearest neighbour with run reversal: 2156 hold buffers against 4914; chains 31736 um against 25124; first global route 0 overflow at 42.73%; the incremental pass after repair did not end in 40 minutes twice (margins 40 ps and 10 ps) and was stopped; kept as the option scan_leaf_order, off"
cts-top-10,quillwort_bm,clock tree,wip,,,,,,,,routed partition LEF and SS view; synthesized gates split and drive buffers; stopped in legalization with DPL-0036; one bank slice of 13379 registers; 29 min 3.6 GB
cts-top-11,quillwort_bm,clock tree,wip,,,,,,,,tree and balance in two sessions; slices by register weight; stopped on a report lookup; balance read port1_late 173.6 ps after edits against 287.0 ps on loading; north core gate 380 um from its tree (1315 ps slew)
cts-top-12,quillwort_bm,clock tree,wip,,,,,,,,slices by centres with the gate moved; band nodes; south and spine half split; one-step padding from the arrivals on loading; complete; database deleted
cts-top-13,quillwort_bm,clock tree,wip,,,,,,,,west strip root; BUFx24 trunk nodes; stopped by a tree builder assertion with -macro_clustering_size 16
cts-top-14,quillwort_bm,clock tree,wip,,,,,,,,macro clusters of 8; clk_core mean 702.3 max 879.8 ps; clk_qtr max 754.6; partition clk_half pins 471.8 to 490.1 ps; related skew 228.4 ps; kept as 6_cts_run14.odb
cts-top-15,quillwort_bm,clock tree,wip,-1038.1,-130982.8,-278.7,,,,,kept; partition pins on drive buffers: clk_half 417.7 to 437.6 ps and clk_core 409.1 to 428.9 ps; clk_core mean 702.4 max 879.8 ps; clk_qtr max 754.6; related skew 228.4 ps; SS figures from the repair stage's start; 24 min 3.1 GB
cts-top-16,quillwort_bm,clock tree,wip,-1035.7,-153829.6,-209.0,,,38024.6,210339,kept; register taps padded to the partitions' registers (767.1 ps) with a 900 ps cap; clk_core mean 753.1 max 879.9 ps; clk_half max 764.6; clk_qtr max 820.3; related skew 118.8 ps; port register spread 30.7 ps; SS figures from the repair stage's start; 7 + 21 min 3.1 GB; area and cells without taps
repair-top-5,quillwort_bm,repair after the tree,wip,-967.0,-110305.4,-166.7,,,,,tree of cts-top-15; one corner a session; repair_design 719 buffers; FF hold 13711 endpoints: 8347 clk_core D from the ingress into the bank write slots; hold repair stopped after its first line to fix the tree
repair-top-6,quillwort_bm,repair after the tree,wip,-1033.4,-142207.0,-126.2,,,,,tree of cts-top-16; FF hold 8501 endpoints (18404 in the 10 ps margin); hold repair stopped with RSZ-0060 at 3% (7133 buffers) after about 10 min; no database; worst setup scan_in[0] into u_port0
repair-top-7,quillwort_bm,repair after the tree,wip,-1032.4,-157882.0,-111.0,,,39718.1,231989,tree of cts-top-16; hold at FF alone with at most 8%: 12522 buffers in 17 min and RSZ-0064; FF hold endpoints 8501 to 1917 (worst -126.2 to -111.0); SS hold -146.5; setup outside the ingress up to -291.8 (u_cg_north) and -217.5 (u_link); 32 min 3.5 GB; area and cells without taps
groute-top-4,quillwort_bm,global route,wip,,,,not known,,,,database of repair-top-7 with the SDC read first and pin_access left to the detailed router; 10184 clock nets; overflow after the first routing; stopped in extra iteration 5 of 50 after 26 min (about 4 min each) at 7.1 GB; no database
repair-top-8,quillwort_bm,repair after the tree,wip,-1032.7,-162634.5,-148.3,,,,,"tree of cts-top-16; scan chains ordered leaf by leaf before repair (steps between leaves 28933 -> 8986; chains 246 -> 166 mm); FF hold endpoints 8501 -> 6487 before repair; 8682 hold buffers against 12522; 1140 endpoints left against 1917 (TNS -28.6 ns against -38.8 ns); SS check: setup -1032.7 ps, hold -188.2 ps"
bench-15,quillwort_bm,RTL bench,9144904+tb,,,,,,,,forwarded clock checks from the first restart and stalled spill rounds aimed at every buffer entry: 12 of 12 in 27.8 s (make sim THREADS=3); spill 60127 cycles; cells_per_cycle 0.9998; port_gbps 133.14
bench-16,quillwort_bm,RTL bench on a damaged clock generator,9144904+tb,,,,,,,,bench of bench-15 on a copy that opens the clk_qtr gate once without clk_half after each restart: hazards fails with clk_qtr_out rose without clk_half_out at cycle 45 just after the first restart; reset_min and reset_phase fail after every reset
bench-17,quillwort_bm,RTL bench timing,9144904+tb,,,,,,,,binaries of bench-14 and bench-15 run for run at one load in two passes: 26.3 and 27.2 s against 29.8 and 28.6 s; spill 4.7 and 4.5 s against 7.0 and 7.7 s
mutants-16,qbm_port,mutants,9144904+tb,,,,,,,,signoff --only mutants -j 3 on the bench of bench-15: 28 of 30 and 19 of 20 control caught; draw of mutants-15; 91 caught by spill; survivors 7 25 93; mutants run from all ones; 1428 s
mutants-17,quillwort_bm,mutants,9144904+tb,,,,,,,,signoff --only mutants -j 3 on the bench of bench-15: 28 of 30 and 20 of 20 control caught; draw of mutants-14; survivors 24 and 28 (a drop counter write of port 3 on the queue 16 above; caught from zeros in mutants-14 and not from the all-ones start used here); 1774 s
gatesim-port-1,qbm_port,gate simulation,9144904+tb,,,,,,,,signoff --only gatesim -j 3 on the netlists of signoff-port-3 with the bench of bench-15: 24 of 25 items; every run passes on both netlists from all ones and three random starts; the pending row qbm_port:gatesim fails as nothing fails under it; 2717 s
proofs-1,both,mutant equivalence proofs,9144904+tb,,,,,,,,make prove-mutants: 4 of 4 proofs pass (top 24 and partition 7 25 93) and both broken cases give a counterexample; 737 s
bench-18,quillwort_bm,RTL bench,9144904+tb,,,,,,,,bench of bench-15 with reset_alone dropping into every queue in rising and falling order after its core reset: 12 of 12 in 25.1 s (make sim THREADS=3 beside gatesim-port-1); reset_alone 44278 cycles; cells_per_cycle 0.9998; port_gbps 133.14
bench-19,qbm_port,gate bench random starts,9144904+tb,,,,,,,,hazards on the synthesized netlist from random starts 4 to 15: gate bench of gatesim-port-1 12 of 12 pass; gate bench of signoff-port-3 6 of 12 fail within the first 3 cycles
mutants-18,quillwort_bm,mutants,9144904+tb,,,,,,,,signoff --only mutants -j 3 on the bench of bench-18: 28 of 30 and 20 of 20 control caught; draw of mutants-14; survivors 24 and 28 (the falling-order drops do not reach a counter that keeps its value through reset); 1899 s
mutants-19,quillwort_bm,mutants,9144904+tb,,,,,,,,signoff --only mutants -j 3 on the final bench (reset_alone drops twice into every queue before its core reset): 29 of 30 and 20 of 20 control caught; draw of mutants-14; 28 caught by reset_alone from all ones; survivor 24 (proved by proofs-1); 1871 s
bench-20,quillwort_bm,RTL bench,9144904+tb,,,,,,,,final bench (reset_alone drops twice into every queue before its core reset): 12 of 12 in 29.7 s (make sim THREADS=3 beside coverage-port-5 on the same threads); reset_alone 44211 cycles; spill 60127; cells_per_cycle 0.9998; port_gbps 133.14
coverage-port-5,qbm_port,RTL coverage,9144904+tb,,,,,,,,signoff --only coverage -j 3 on the final bench: lines 99.57% (231 of 232) and branches 98.89% (89 of 90); not qbm_port_admission.sv:165 (default of the statistics case); 1144 s
coverage-top-4,quillwort_bm,RTL coverage,9144904+tb,,,,,,,,signoff --only coverage -j 3 on the final bench: lines 99.85% (1991 of 1994) and branches 99.45% (721 of 725); not qbm_ingress_port.sv:540-541 or qbm_port_admission.sv:165; the spill threshold from SPILL_DELAY times the rate is still never above its floor; 1234 s
cts-port-9,qbm_port,tree repair and global route,b76a864,-2.0,-2.0,10.0,0,,5701.5,40579,M5 straps kept clear (0.1 um each side); chains in the scan stage's order; 4477 and 447 hold buffers; global route 42.49% and no overflow; not routed
route-port-6,qbm_port,detailed route,b76a864,-68.7,-2796.5,5.1,0,21,5506.3,37873,M5 straps kept clear and chains ordered by clock leaf; 2005 and 207 hold buffers; detailed route 10 iterations 1 h 36 min 21 markers all inside u_admission; ECO round 1 stopped with DRT-1231; its full reroute was stopped in its third iteration at the session's end
cts-top-17,quillwort_bm,clock tree,wip,-1028.8,-65569.2,-214.8,,,38062.2,210630,placement of place-top-24 with the tree settings of cts-top-16 at 5 threads; clk_core mean 754.1 max 855.2 ps; clk_qtr max 987.4 ps (north quarter slices at 926.3 and 989.1 mean); related skew 209.0 ps (clk_qtr to clk_core); port register spread 25.3 ps; SS figures from the repair stage's start; 4 + 9 min; area and cells without taps
repair-top-9,quillwort_bm,repair after the tree,wip,-285.6,-5286.7,-99.4,,,39235.1,224679,tree of cts-top-17; 80 partition scan port buffers returned to their pins (up to 677 um away) before repair_design: SS setup -1028.8 to -244.6 ps; setup repair at SS on 1097 endpoints: -124.0 ps and TNS -2571.5 ps; 6754 hold buffers: FF hold endpoints 5058 to 1073 (worst -120.8 to -99.4 ps); SS check setup -285.6 ps (hold buffers on g_bank[6] read_q) and hold -167.1 ps; 36 + 18 min; area and cells without taps
groute-top-5,quillwort_bm,global route,wip,-665.3,-259473.7,-653.5,80413,,39241.9,224704,database of repair-top-9; setup repair at SS before routing keeping hold buffers (-285.6 to -109.6 ps and TNS -884.3 ps); 10 rounds against overflow in 79 min at 7.5 GB; overflow M6 30877 M4 27055 M5 6634 M3 6500 M2 5669 M7 3678 and 98% of it in the bank field; timing with the routes' parasitics (clock nets detour: u_dequeue clocks at 1339 ps)
route-top-4,quillwort_bm,detailed route (stopped),wip,,,,80413,,,,database of groute-top-5 with its overflow; router bounded to its first iteration; pin access 71 min and track assignment 8 min; 66 DRT-0255 (no path) on bank macro pin nets at x 255 to 259 um in the first iteration; ended with its session without a database; no GDS or sign-off
route-port-7,qbm_port,ECO and detailed route to GDS,1a398dd,-98.9,-2820.6,7.6,0,0,5494.8,36966,ECO repaired on the global route database with route-port-6 parasitics (233 cells) then routed from its guides: 10 iterations 1 h 48 min 0 markers; 0 antenna nets; 16 slew pins at SS; setup worse than before the ECO since the new nets had no parasitics during repair (b395a0e adds the estimate: -19.0 ps repaired; not routed)
place-top-25,quillwort_bm,global and detailed placement,b123778,-24.9,-290.4,,41,,36100.7,222369,netlist of synth-top-10 at 6 threads; logic channels 30 um instead of 18 and a 4 um back channel without rows (die 383.40 um wide); routability-driven global placement; nets across the macro columns 2691 3606 3427 694 (place-top-24: 2987 4987 4365 738); overflow from a three-round trial global route before the tree (top_congestion.tcl): 41 against 2960 on place-top-24; 20 min at 4.9 GB
place-top-26,quillwort_bm,global and detailed placement,b123778,-33.0,-346.7,,0,,35872.8,225858,floorplan of place-top-25 with the 1096 write word and address nets split into one BUFx4 net for each logic channel; nets across the macro columns 2588 2866 2685 694; three-round trial global route before the tree: no overflow and M6 demand 446749 (place-top-24: 745728); 24 min at 5.0 GB
cts-top-18,quillwort_bm,clock tree,b123778,-1041.6,-71842.5,-144.0,,,37625.4,213590,placement of place-top-26 at 6 threads with the tree settings of cts-top-17 and the field's trunk nodes at 147.0 um from the spine; 537 delay buffers; clk_core mean 764.4 max 857.7 ps; clk_qtr max 819.2 ps; related skew 92.6 ps; port register spread 20.0 ps; bank group slice 0 at 831.8 ps mean against 767.1; SS figures from the repair stage's start; 4 + 4 min; area and cells without taps
repair-top-10,quillwort_bm,repair after the tree,b123778,-110.2,-1945.4,-104.4,,,39009.8,229931,tree of cts-top-18; 80 partition scan port buffers returned to their pins; repair_design 1060 buffers; setup repair at SS on 1016 endpoints: -110.5 ps and TNS -1711.8 ps; 15205 hold buffers: FF hold endpoints 6990 to 1262 (worst -104.4 ps; 686 scan inputs and 320 pass-through second stages); SS check setup -110.2 ps and hold -120.2 ps; 26 + 25 min; area and cells without taps
groute-top-6,quillwort_bm,global route,b123778,-128.4,-2592.3,-119.6,635,,39011.6,229933,database of repair-top-10; setup repair at SS before routing (-110.2 to -79.1 ps); 10 rounds in 15 min 42 s; overflow M5 335 M6 294 M4 3 and 1 each on M2 M3 M7 (groute-top-5: 80413); congestion report 22 gcells with 26 units; timing with the routes' parasitics: scan inputs of u_port0 worst; clk_core setup skew 494.2 ps; whole chain 1 h 27 min at 7.3 GB
route-top-5,quillwort_bm,detailed route (stopped),b123778,,,,635,,,,database of groute-top-6 with the router bounded to its first iteration; pin access 50 min and track assignment 5 min; first iteration 9 violations at 10% and 19602 at 20%; then stopped with DRT-0255 on 66 nets of the first macro column's pins in the same 66 worker boxes (x 255.36 to 259.35 um) as route-top-4; reduced trials with two macros (top_macro_route_trial.tcl) fail the same way on the first column whatever the gcell grid or the macro offset or the power grid; 1 h 19 min at 23.0 GB; no database
signoff-port-4,qbm_port,signoff,1a398dd,-99.0,-2825,7.6,,0,5494.8,36966,whole run -j 7 --record on route-port-7: SIGNOFF FAIL; routing drc lvs fail only on stale pending rows (removed); open slack -99.0 ps and electrical 23 slew pins at SS; gatesim 24 of 24; mutants 93.3% and 95%; IR 0.24% and 0.31%; 21 checks pass; 1 h 18 min
route-top-6,quillwort_bm,detailed route (stopped),f396400,,,,635,,,,database of groute-top-6 with every memory moved onto the M4 and M5 tracks (macro_snap.tcl) after global route; no DRT-0419 or DRT-0255; pin access 68 min beside two routing jobs; first iteration 9 violations at 10% and 19118 at 20%; stopped at 20% after 1 h 51 min; two-macro trial with TRIAL_SNAP=1 routed with 0 violations; no database
cts-port-10,qbm_port,clock tree,wip,-130.5,-21773.4,-38.4,,,,,cts stage alone at 2 threads on the placement of the current flow; pin buffers, BUFx16f tree, LVT gates, root under each gate removed and gate sized to ICGx4; clk_core mean 346.3 to 292.8 ps, clk_half 344.8 to 288.4 ps (late max 401.3 to 341.3 ps); 9 to 7 delay buffers; SS and FF slack before repair; not routed
route-port-8,qbm_port,ECO and detailed route to GDS,9bd4a4d,-22.5,-574.0,8.4,0,0,5506.6,36936,ECO on the global route database with route-port-6 parasitics and the global route estimate on new nets; 111 clock gates to LVT; 203 cells added; repaired -0.4 ps; routed from its guides: 9 iterations 2 h 12 min 0 markers beside the top run; 0 antenna nets; 10 slew pins at SS; worst setup rst_core_n to u_admission clock gate enables
cts-top-24,quillwort_bm,clock tree,wip,,,,,,,,tree stages alone at 2 threads on the placement of place-top-26 (runs cts-top-19 to 25 in runs/cts-top-19.rst); clock nets on M6-M7 estimated at M6; trunk without east, field_north, field_south and fall_1; clock cells legalized and held before the tree builder; fixed matching target; partition gates on their column without tap buffers; partition pins 304.2 to 331.4 ps (388.2 to 416.8); clk_core mean 673.9 max 756.6 ps; clk_qtr max 731.0 ps; related skew 89.5 ps; port register spread 16.6 ps; not repaired or routed
cts-top-25,quillwort_bm,clock tree balance,wip,,,,,,,,balance step of cts-top-24's trees with the partition insertion at the planned 280 ps; clk_core max 698.9 ps; clk_qtr max 652.9 ps; SRAM pins up to 709.5 ps; related skew 96.1 ps; port register spread 16.6 ps
signoff-port-5,qbm_port,signoff,9bd4a4d,-22.5,-579,8.4,,0,5506.6,36936,whole run -j 7 --record on route-port-8: SIGNOFF OPEN; open slack -22.5 ps (rst_core_n to u_admission clock gate enables) and electrical 10 slew pins at SS; 24 checks pass; gatesim 24 of 24; mutants 93.3% and 95%; IR 0.25% and 0.31%; power 2.738 mW; 1 h 34 min
place-top-27,quillwort_bm,placement,f396400,-41.9,-386.2,,,,35876.0,225860,floorplan with the 26 memories snapped onto the M4 and M5 tracks; 8 threads; utilization 68.2%
groute-top-7,quillwort_bm,global route,f396400,-133.9,-4324.2,-143.3,571,,,,tree of place-top-27 with 546 delay buffers; 15231 hold buffers (FF hold endpoints 7079 to 1385 worst -105.5 ps); repair check SS setup -150.3 ps; overflow M5 398 M6 172 M4 1
route-top-7,quillwort_bm,detailed route (stopped),f396400,,,,571,367196,,,database of groute-top-7; pin access 40 min; first iteration 1 h 51 min at 23.7 GB with no DRT-0255 or DRT-0419: 367196 violations (shorts 111k and eol keep-outs 145k mostly M2 to M4); second iteration stopped with the session; no database
place-top-28,quillwort_bm,placement,6eb41da+wip,-62.5,-2625.1,,,,36182.7,227253,power grid of place-top-27 with the global placer at density 0.55 and 5% overflow at 3 threads; worst band after placement spine 61.4% west channel 74.3% east channel 71.1% (place-top-27: 71.9 82.0 79.8); not taken further
place-top-29,quillwort_bm,placement,6eb41da+wip,-53.1,-2708.6,,,,36555.6,228816,as place-top-28 at density 0.50; worst band spine 56.5% west channel 69.8% east channel 67.1%; the settings take it; not taken further
route-top-8,quillwort_bm,detailed route to GDS,6eb41da,-267.4,-91567.9,-182.5,571,367196,39010.5,229958,database of groute-top-7 with ROUTE_END_ITERATION=0 at 7 threads: pin access 41 min; first iteration 1 h 37 min at 23.6 GB; 367196 violations (report capped at 10000 a type); antenna check 0 nets; 1412352 fillers; final SS setup -267.4 ps hold -182.5 ps; FF setup +53.2 ps hold -126.5 ps; GDS with the fake memories empty and route-port-8's partition GDS; old trunk; not for release
route-port-9,qbm_port,ECO and detailed route to GDS,7a983ab,-8.6,-25.2,2.5,0,11,5473.0,35880,tree of cts-port-10 (stages to global route at 576b6d1); first route 11 iterations 1 h 24 min 18 markers; ECO with slews repaired to 15% under the limit (244 buffers) and 75 setup endpoints; ECO router 1 h 26 min stopped at its iteration 10 with 11 markers (9 in u_admission on M2); no slew violation in the final report; worst setup adm_queue[3] into u_admission clock gate enables
flat-1,quillwort_bm,flat timing,0d7cc9b,-267.4,,-126.5,,,,,make flat-timing on route-top-8 with route-port-8's netlist and parasitics in each copy; SS setup clk_core -267.4 ps (1862 endpoints); FF hold clk_core -126.5 ps (1282); insertion at SS clk_core max 888.6 clk_half 781.5 clk_qtr 814.2 ps (limit 715); related skew up to 281.5 ps; clk_half_out -57.3 ps at SS; fails both corners; the SS run before 0d7cc9b read the first path group only
signoff-port-6,qbm_port,signoff,7a983ab,-9.9,-29,2.5,,11,5473.0,35880,whole run -j 6 --record on route-port-9: SIGNOFF FAIL; routing drc lvs fail on the 11 router markers and electrical on its stale pending row (removed; no slew pin over); open slack -9.9 ps (6 endpoints); gatesim 24 of 24; mutants 93.3% and 95%; IR 0.28% and 0.35%; power 2.834 mW; 1 h 27 min
groute-top-8,quillwort_bm,global route,520ad85,-132.9,-5467.1,-157.7,0,,,230285,floorplan to global route with density 0.50 (place-top-29 settings) the trunk of cts-top-24 and route-port-9's views; tree clk_core max 795.4 ps clk_qtr 781.6 ps related skew 118.1 ps (estimator spread into the stack's channels); 11764 hold buffers (1631 FF endpoints left); repair SS -276.7 ps; no overflow (groute-top-7: 571); hold figure at SS; not routed
signoff-top-1,quillwort_bm,signoff,9350ff4,-267.4,-85640,-182.5,,,,,whole run -j 6 --record on route-top-8 with route-port-8's partition files and signoff-port-5; after 2 h 45 min: bench coverage equiv gatesim mutants rtl corners grid parasitics pass; size open; structure fails on apb_pwdata[31:16] (since listed); slack SS setup -267.4 ps (1731 endpoints) hold -182.5 ps; electrical 4416 slew pins at SS; no verdict at this record
route-port-10,qbm_port,synthesis to GDS and views,769c5f8,-8.6,-24.9,2.4,0,0,5473.0,35880,rebuilt from the netlist on an empty build folder at 8 threads (2 h 4 min); every figure to the ECO's repair equals route-port-9; first route 11 iterations 48 min 18 markers; ECO router to its iteration 13 with 0 markers (52 min); antenna 0; no slew capacitance or fanout violation
signoff-port-7,qbm_port,signoff,769c5f8,-10.0,-29.1,2.4,,0,5473.0,35880,whole run -j 6 --record on route-port-10: SIGNOFF FAIL only on the pending rows of routing lvs and drc with nothing left under them (removed); open slack -10.0 ps (6 endpoints); 22 checks pass; gatesim 24 of 24; mutants 93.3% and 95%; IR 0.28% and 0.35%; power 2.834 mW; 1 h 1 min
place-top-30,quillwort_bm,placement,769c5f8,-53.1,-2708.3,,,,36555.6,228816,committed settings on a new machine from an empty build folder at 4 threads; equals place-top-29; estimator half in the bands and the rest in the west strip and spine; spill gearbox mostly in the west channel
groute-top-9,quillwort_bm,global route,769c5f8,-164.1,-4066.9,-159.5,0,,,,place-top-30 through tree repair and global route at 4 threads on early partition views (make early-views-port); 7638 hold buffers; north band clk_qtr group up to 865.4 ps at the balance step; clock report clk_core max 795.8 clk_qtr max 781.8 related skew 169.0 ps
place-top-31,quillwort_bm,placement,769c5f8+wip,-104.8,-6393.7,,,,35591.9,225882,north units (estimator apb cg_north) and south units (spill cg_south) put in their bands by band_fence.tcl and the rest placed again; worst band spine 61.0 west 64.0 east 66.4%; spill done signals to the estimator cross the die
groute-top-10,quillwort_bm,global route,769c5f8+wip,-3467.1,-3975060.8,-495.0,378270,,,,place-top-31 on early views; 12772 hold buffers; north band clk_qtr up to 772.1 ps; overflow all in the north band on estimator and apb nets; not taken further
place-top-32,quillwort_bm,placement,769c5f8+wip,-167.3,-8567.0,,,,35592.3,225948,south units alone fenced; worst band spine 55.2 west 66.5 east 67.7%
groute-top-11,quillwort_bm,global route,769c5f8+wip,-813.6,-364518.5,-236.6,14913,,,,place-top-32 on early views; 14328 hold buffers; north band clk_qtr groups 661 to 687 ps; clock report clk_core max 772.9 clk_qtr max 717.2 related 136.3 ps; overflow in the south band under the west bank pair on spill nets; fence settings not kept
route-port-11,qbm_port,second ECO round to GDS and views,3b4c5bd,-0.4,-0.4,7.3,0,0,5479.1,35935,make views-port ECO_ROUNDS=2 on route-port-10: repair with its routed parasitics at a 25 ps margin (55 cells; +16.9 ps estimated) then a new route from the guides to iteration 15 with 0 markers (1 h 24 min); sign-off slack check alone -0.3 ps on 1 endpoint (rst_core_n into a u_admission clock gate enable); electrical pass
signoff-port-8,qbm_port,signoff,3b4c5bd,-0.3,-0.3,7.3,,0,5479.1,35935,whole run -j 7 --record on route-port-11: SIGNOFF OPEN; 25 checks pass; open slack -0.3 ps (1 endpoint rst_core_n into a u_admission clock gate enable); gatesim 24 of 24; mutants 93.3% and 95%; IR 0.28% and 0.34%; power 2.835 mW; 1 h 10 min
route-port-12,qbm_port,final,86ae853,-0.4,-0.4,7.3,,0,5479.1,35935,rebuild from an empty build folder at 8 threads with two ECO rounds; every figure equals route-port-11; 3 h 43 min
synth-top-11,quillwort_bm,synthesis,aa70806,,,,,,27710.5,180874,the mended RTL (spill word set aside; three half buffers a lane; APB handshakes across the resets); u_ingress 67279 u_spill 12025
place-top-33,quillwort_bm,placement,aa70806,-48.2,-4420.9,,,,38005.3,239024,synth-top-11 at the committed settings at 4 threads; utilization 68.7%
groute-top-12,quillwort_bm,global route,aa70806,-160.2,-3168.8,-151.1,0,,,,place-top-33 through tree repair and global route at 4 threads on early views of route-port-12; 8108 hold buffers; repair check -382.8 ps; balance step latest expected group south_qtr_2 918.5 ps
bench-21,quillwort_bm,RTL bench,ac11269,,,,,,,,the mended RTL and the new bench in a clean clone (make ci); 12 of 12 in 44.7 s of walltime beside an 8-thread router run; reset_alone 67135 cycles; spill 53232; cells_per_cycle 0.9998; port_gbps 133.14; spill_stall passes
mutants-20,quillwort_bm,mutants,ac11269,,,,,,,,signoff --only mutants in make ci on the bench of bench-21: 29 of 30 and 19 of 20 control caught; survivors 24 (proved by proofs-1) and 98 (qbm_port_buffer.sv:141 in u_port2; the bench reaches the port's own cut only on port 0); 1468 s
mutants-21,qbm_port,mutants,ac11269,,,,,,,,signoff --only mutants in make ci on the bench of bench-21: 28 of 30 and 18 of 20 control caught; survivors 7 25 93 (proved by proofs-1) and 96 (qbm_port_buffer.sv:122 write stuck at 1 in the byte count; shows only with the buffer full); 1077 s
route-port-13,qbm_port,third ECO round to GDS and views,ded1b9e,4.8,0.0,7.5,,0,5481.7,35953,make views-port ECO_ROUNDS=3 on route-port-12 (rounds 1 and 2 kept): repair with its routed parasitics at a 25 ps margin (18 cells; +9.5 ps estimated) then a new route from the guides: 16 iterations 59 min 0 markers; sign-off slack alone passes (signoff-port-9)
signoff-port-9,qbm_port,signoff,2f9a4cc,4.7,0,7.5,,0,5481.7,35953,whole run -j 7 --record on route-port-13 with the bench of 65ac5d4: SIGNOFF PASS; 26 checks pass; setup +4.7 ps (rst_core_n into a u_admission clock gate enable) hold +7.5 ps; gatesim 24 of 24; mutants 93.3% and 90% (survivors 7 25 93 proved and 96); IR 0.34%; power 2.837 mW; 53 min
groute-top-13,quillwort_bm,global route,2f9a4cc,-135.7,-1605.2,-150.9,0,,,243997,place-top-33 through the tree repair and global route at 8 threads on route-port-13's final views; 528 delay buffers; 5231 hold buffers by RSZ-0032's count and 15418 instances (repair stops with RSZ-0064 after one pass; FF hold -117.0 ps on spill scan inputs fed from ingress with 173 ps of clk_core skew); repair check -151.1 ps
hold-probe-1,quillwort_bm,hold repair probe,eacd8d3,,,-10.8,,,,,copy of groute-top-13 7_1_design.odb at FF 3 threads: first hold call at -max_passes 50 equals the flow (5231 buffers -117.0 ps); three more calls 1153 520 14 buffers to -94.4 -49.4 -10.8 ps; FF setup +120.6 ps; SS not read
bench-22,quillwort_bm,RTL bench,a5f0edc,,,,,,,,make ci in a clean clone beside the top router at 8 threads: 12 of 12 in 26.6 s of walltime; new phases in spill (every port bursts; shedding after a cut) port_gbps (every buffer full) reset_min (pclk stopped through core resets); each seen failing on its fault
mutants-22,quillwort_bm,mutants,a5f0edc,,,,,,,,signoff --only mutants in make ci on the bench of bench-22: 29 of 30 and 18 of 20 control caught; survivors 24 (proved by proofs-1) 95 (qbm_ingress_port.sv:390 in g_port[3]: cut of a packet whose word aside is its last) and 98 (qbm_port_buffer.sv:141 in u_port2: abort mark of the own cut)
mutants-23,qbm_port,mutants,a5f0edc,,,,,,,,signoff --only mutants in make ci on the bench of bench-22: 28 of 30 and 19 of 20 control caught; survivors 7 25 93 (proved by proofs-1); 96 caught by the full-buffer phase of port_gbps
groute-top-14,quillwort_bm,global route,f512111,-115.1,-2136.4,-18.0,0,,,,6_cts.odb of groute-top-13 through repair with the hold repair repeated and global route at 4 threads: 5 hold calls adding 15418 9137 2371 80 0 buffers; FF hold -10.8 ps (1 endpoint); repair check SS setup -152.2 ps hold -20.4 ps; not routed
mutants-24,quillwort_bm,mutants,238db5b,,,,,,,,signoff --only mutants in make ci on the bench with the spill run's own-cut-on-every-entry and last-word-aside phases: 29 of 30 and 20 of 20 control caught; survivor 24 (proved by proofs-1); 95 and 98 caught; bench 31.4 s walltime
mutants-25,qbm_port,mutants,238db5b,,,,,,,,signoff --only mutants in make ci on the bench of mutants-24: 28 of 30 and 19 of 20 control caught; survivors 7 25 93 (proved by proofs-1)
signoff-top-2,quillwort_bm,signoff checks,9c06f43,-223.7,,-150.7,,,41584.6,244840,signoff run --only (all but bench mutants coverage gatesim drc) -j 5 on route-top-9: structure placement equiv power grid corners parasitics pass; rtl (5406 registers unpaired or different; one-hot APB bridge states) lvs (3057 shorts) crossings (none listed) electrical (4363 slew pins at SS) slack fail; size open; crossings alone with the new entries at dd90344: PASS 8 of 8
flat-2,quillwort_bm,flat timing,000cd44,-223.7,,-150.7,,,,,make flat-timing on route-top-9 with route-port-13 in each copy; SS insertion clk_core 871.9 clk_half 692.2 clk_qtr 871.9 ps; related skew up to 303.8 ps; clk_half_out offset -29.1 ps SS +37.3 ps FF; fails both corners
groute-top-15,quillwort_bm,global route,ec9cec8,-140.3,-2476.4,-169.9,2547,,,,make groute-top THREADS=8 from synthesis on route-port-13's views: 1 h 31 min; FF hold after repair +5.5 ps with 25897 hold buffers; repair check SS setup -240.2 ps; overflow 2547 after 10 rounds (u_estimator cells in the channels between partitions; M6 M7); SS hold -169.9 ps with routed clock parasitics
