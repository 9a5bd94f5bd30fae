# Quillwort-BM

Quillwort-BM is the ingress buffer manager of one eight-port pipe of a
deep-buffer switch, in ASAP7 at 1.125 GHz. Eight hardened port partitions
(`qbm_port`) take 100GbE packet streams, cut them into 256-byte cells and apply
each queue's admission state. The top (`quillwort_bm`) writes the cells into
12 data banks of two `fakeram_256x128` macros each, links them into 64 queues
with the next table and free list in two `fakeregfile_128x64` macros, returns
them to the egress 512 bits a clk_core cycle, sends spilled packets to the HBM
controller through a 1024-bit port at clk_qtr, and sets admission from a
delay estimator. The specification is in doc/ (start at doc/index.rst), and
what is seen at the pins and registers is in doc/interface.rst.

![qbm_port after routing](doc/images/qbm_port_route.png)

*qbm_port after the ECO's third round, routing and fill (run route-port-13), 175.50 x 56.16 um.*

![quillwort_bm after six router iterations](doc/images/quillwort_bm_route_11.png)

*quillwort_bm after six detailed-route iterations, before fill (run route-top-11, not clean: 41,689 violations), 413.10 x 570.00 um, on the placement before groute-top-18.*

![quillwort_bm after global route on the current RTL](doc/images/quillwort_bm_groute_19.png)

*quillwort_bm after global route on the current RTL, with the partition's early views (run groute-top-19, no overflow, not detailed-routed).*

## Targets and results

The partition is signed off (SIGNOFF PASS, signoff-port-9) and the top is
not. Figures come from the runs named, recorded in runs/, at the commits
that runs/runs.csv gives. The RTL was frozen at
commit c7f56df. The top's RTL has changed since for three faults, the spill
path's flow control, the APB handshakes across the resets and the spill
cuts within the spill port's capacity (doc/design_review.rst, M6 to M8),
and the partition's has not (doc/specification.rst, RTL freeze). The bench
figures are those of bench-25 on the current RTL, and the mutant figures
those of mutants-27, on the RTL and bench before the spill lane mend of
bench-25, except where a row names another run. The partition's layout figures come from route-port-13, a third
round of its post-route ECO on the layout of route-port-12, and its whole
sign-off run signoff-port-9, whose bench runs through the current top RTL. runs/signoff.csv is written by `signoff run --record`, which
later runs compare with.

| Target | Goal | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | partition, whole run on route-port-13: SIGNOFF PASS, 26 checks pass (setup +4.7 ps, hold +7.5 ps, gatesim 24 of 24); top, layout checks on route-top-9 (the RTL before M8, not a whole run; the current RTL has no sign-off run): structure, placement, equiv, power, grid and corners pass, LVS (the router's shorts), slack, electrical, crossings and the RTL match fail | signoff-port-9, signoff-top-2 |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12 pass on the current RTL (bench-25 at -O0, and sign-off's bench check, 17 of 17 items, whose build and runs took 4,166 s beside the partition's ECO), not timed on `make sim`'s build since the mend; before it, 35.1 s together on `make sim`'s optimised build (`line_rate` 9.5 s) beside a CI run, on the bench before the lane handover rounds; with them, 40.3 and 42.8 s at a load average of 12 to 14, where the bench before them took 40.9 s; not timed again at a light load | bench-25, bench-23, bench-24 |
| mutants caught, top | 85% of 30, 70% of 20 in control | the check passes on the current RTL and bench, with survivors 24 and 99 (control); 96.7%, 100% on the current RTL and bench (survivor 24, proved equivalent); 96.7%, 95% with the bench before bench-24 (survivors 24 and 104) | mutants-27, mutants-26 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 93.3%, 95% | mutants-23 (93.3%, 90% in signoff-port-9 on the bench before) |
| RTL coverage, lines and branches | 90% | top 99.85%, 99.45% and partition 99.57%, 98.89% | coverage-top-4, signoff-port-9 |
| `cells_per_cycle` | at least 1.0 | 0.9998 in the 4,096-cycle window | bench-14 |
| `port_gbps` | at least 100 | 133.14 | bench-14 |
| line rate, paced sources, 72 to 9,216 bytes | ready never falls | never falls | bench-10, line_rate and line_rate_long |
| ready while the spill port stalls or is oversubscribed | ready never falls | never falls: `spill_ready` low for 2,500 clk_core cycles at `SPILL_LOW` 0xD0, 0xFF and 0x00, and about 400 Gb/s offered to the spill port | bench-25, line_rate and spill |
| spill within the spill port's capacity (an even share of the lanes leaves the packet's port under 2 halves waiting) | spilled whole | the nine even-share cases of `spill`: every packet within the capacity whole, the first case's three 1,518-byte packets included; eight ports at line rate, seed 1, at `SPILL_LOW` 0xD0 and 0xFF: no packet cut within the capacity; at seeds 2 to 5, outside the listed runs: 5 packets of 72 to 88 bytes cut after 16 bytes within the capacity (even shares of 1.30 to 1.64 halves) | bench-25, spill and line_rate |
| spill beyond the capacity, `spill_ready` high | cut only beyond the capacity | eight ports at line rate with two spilling queues of ten (about 155 Gb/s), seed 1: 2 of 191 cut at 0xD0 and 7 of 190 at 0xFF, every one where the even share left its port 4.0 halves waiting or more; one spilling queue of ten: none of 106 cut | bench-25, line_rate |
| first beat after a dequeue request | at most 8 clk_core cycles | 8 | bench-14 |
| partition cells | 21,000 planned, 63,000 size bar | 31,201 synthesized; 35,953 routed | synth-port-2, route-port-13 |
| top cells | 19,000 planned, 57,000 size bar | 180,874 synthesized (synth-top-11, the RTL before the spill lane mend); 239,575 placed on the current RTL (place-top-39); 245,988 routed on the 40 um channels (route-top-11, the placement before groute-top-18) | synth-top-11, place-top-39, route-top-11 |
| partition setup, SS | within 5% of 889 ps at placement; met at sign-off | +4.5 ps placed; with the trees of cts-port-10, -45.1 ps routed before the ECO, -8.6 ps after its first round, -0.4 ps after its second and +4.8 ps after its third (sign-off +4.7 ps) | route-port-6, route-port-10, route-port-11, route-port-13, signoff-port-9 |
| partition utilization | 58% | 56.2% routed (final stage); 58.3% on route-port-4 by `make targets-port` | route-port-13, route-port-4 |
| top setup at placement, SS | within 5% of 889 ps (-44.4 ps) | -18.2 ps on the current RTL and the committed flow at 3 threads; -409.8 ps on the first RTL of the spill lane mend, whose lane grant was too deep (place-top-38); -62.6 ps after global route on the current RTL with the partition's early views (groute-top-19); -27.3 ps and -39.7 ps after global route on the RTL before that mend (place-top-37, groute-top-18) | place-top-39, place-top-38, groute-top-19, place-top-37, groute-top-18 |
| channels between partitions | at most 10 um | 9.984 um, on the M4 track grid | place-top-18 |
| SLVT share | at most 35% of cells | top 13.4% on its routed database (19.5% placed); the partition uses none | route-top-8 (`make targets-top`), checks-1, route-port-4 |
| scan shift through every chain | no bit wrong | 0 wrong: 5 partition chains on the routed netlist, 72 top chains at placement | checks-3, checks-1 |
| four-state reset simulation | no unknown control output, aligned divided clocks | passes | bench-14, CI |
| clock insertion, skew | 715 ps, 100 ps | flat, on route-top-9 with route-port-13: at SS clk_core up to 871.9 ps, clk_half 692.2 ps, clk_qtr 871.9 ps, related skew up to 303.8 ps (flat-2); partition registers 359.1 ps below the clk_half pin at SS (route-port-4), 292.8 and 288.4 ps mean at the tree stage (cts-port-10); top clk_core registers up to 857.7 ps, clk_qtr up to 819.2 ps, related skew 92.6 ps (cts-top-18); with the shorter trunk, placement estimates only, up to 756.6 ps with the partition at 359 ps and 698.9 ps at 280 ps, related skew 89.5 and 96.1 ps | route-port-4, cts-port-10, cts-top-18, cts-top-24, cts-top-25, flat-2 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.34% (VSS); top not read (signoff-top-1 stopped before its IR check) | signoff-port-9, signoff-top-1 |

## What is closed and what is open

Closed: the RTL of every unit at full size, with the spill path's flow
control and the APB handshakes across the resets mended (M6, M7) and the
spill cuts within the capacity mended in every listed run (M8 stays open
for the pattern below), the
specification and interface
document, the reference model and the self-checking testbench, the model
checks of the link pipeline and the epoch rule (`make model`), mutants above
their bars at both levels, the constraints of both levels and both modes
(the multicycle on `scan_en` and `test_mode` is held by testbench
assertions), synthesis of both levels with clock gates, both levels through
placement with scan chains, the top's setup goal at placement
(place-top-39, at 3 threads), the partition through detailed routing to GDS
and timing views and its whole sign-off (SIGNOFF PASS on route-port-13,
signoff-port-9, after a third round of the post-route ECO), and the
project's four-state, scan shift and target scripts. `NUM_BANKS` is set to 12 (doc/specification.rst, bank count).

Open, each listed in signoff/pending or in doc/design_review.rst:

- The top's layout. The new layout of the current RTL is not finished:
  it reached global route and stopped there. On the committed flow at 3
  threads, placement ends at -18.2 ps setup at SS (place-top-39), and the
  tree, repair and global route stages, run on the partition's early
  views because its routed views were being rebuilt, end with no overflow
  at -62.6 ps setup and -13.1 ps hold at SS, estimates for the
  partition's side (groute-top-19). No detailed route, layout check or
  sign-off run has been made on the current RTL. The last top layout
  taken through detailed routing is route-top-11 (commit 30e846f, the RTL
  before the spill lane mend), which is not clean: six router iterations
  on 40 um bank channels left 41,689 violations, most of them on M3 and M4
  in the middle of the west bank channel, with -222.3 ps setup at SS and
  -64.0 ps hold at FF. The last whole sign-off run of the top,
  signoff-top-1, was on route-top-8 at the RTL of c7f56df. The router
  needs about 2.5 hours at 12 threads and the machine to itself, and the
  middle of the west channel needs fewer cells or more room before it can
  end clean. Hold repair takes 23,101 buffers on the current RTL.
- Sign-off's layout checks on route-top-9 (signoff-top-2, not
  a whole run) pass structure, placement, equivalence, power, the grid and
  the corners, and fail LVS on the router's 3,057 shorts, slack, electrical
  (slews, mostly on `clk_thru` and long wires), crossings and the RTL
  match. No crossing of the top had been listed, and entries for the
  handshake toggles, the resets, the settings and the read address and
  answer are now in `signoff/quillwort_bm.toml`, with which the crossings
  check alone passes on route-top-9. The RTL match fails on
  5,406 registers: Yosys had re-encoded the APB bridge's state registers
  as one-hot, which synthesis no longer does, and why the estimator's
  `pop_count`, the ports' word aside and the link's `at_sop` have no
  partner was not found.
- Spill packets within the spill port's capacity are still cut in one
  pattern (doc/design_review.rst, M8, open). At seeds 2 to 5 of
  `line_rate`, outside the listed runs, 5 packets of 72 to 88 bytes were
  cut after 16 bytes where an even share of the lanes left their port 1.30
  to 1.64 halves waiting (bench-25; 30 such cuts on the RTL before). The
  packet's first word waits for a lane while the port's on-chip words fill
  the 12-word buffer behind it, and with four or five ports waiting the
  lane comes after two cells of other ports.
- `spill_share` (unlisted) fails: the bench's even share differs from the
  figures given for 5 of its 8 directed cases, by 0.17 to 0.33 halves,
  because those figures do not state the phase of the source's beats.
  `spill` runs the same cases and reports the differences without failing
  (bench-25).
- The bound that the top keeps on a port's buffer counts a source at line
  rate. A source that sends beats back to back, or packets shorter than 72
  bytes at line rate, can fill the buffer up to 11 beats beyond it, and
  the partition's own cut at 12 beats then stands in for spill beats. No
  run sends on-chip packets back to back behind a spill word that waits
  while the spill port stalls, where `portP_ready` could then fall.
- Top control mutant 99 (the closing owner's announcement stuck at 0 in
  `lane_closing`, so no lane is handed over with no gap) survives the
  current bench: sign-off's mutants check on the current RTL passes its
  bars with survivors 24 (proved equivalent before) and 99. With the
  handover gone the lanes lose a cycle or more at each change of owner,
  which the even-share cases and `line_rate` at seed 1 do not turn into a
  cut. No test for it was written yet.
- Weaknesses of the tests, found by reasoning and by the testbench's own
  altered copies. The even share model is fluid: it cannot see cells,
  lane handovers or the words held at the top, it judges each packet from
  its start beat to its end beat, and at 0xD0 a port's packets that the
  bench cannot place count as spill traffic, which can let a cut pass. A
  lane rate set too low in the model (0.3 halves a cycle) still passes
  `spill`, since every loss then looks beyond the capacity; only the
  figure check of `spill_share` catches it. The directed cases use ports
  3 to 5 and queues 4, 13 and 20 only, and the `line_rate` windows are
  6,000 cycles. Top mutant 104 (`lane_wanted` inverted) survived
  mutants-26; it fails the lane handover rounds of `spill` in three of
  their four rounds (bench-24), and mutants-27 counts it caught. Those
  rounds check only the first handover, from two owners that never waited
  to one waiting port, with one seed and fixed start times, and they do
  not check that an owner keeps its lane while no other port waits. The
  spill phases of `line_rate` allow a `spill_low` drop where a bound on
  the open packets taken at the pins reaches `open_limit`, which is
  generous; a backlog of 16 cells with fewer packets open is judged
  unreachable there, not proved. The late-packet round of `spill` covers
  one port and one timing. The bound that the top keeps on each port's
  buffer was checked against the partition's own level only in probe
  builds outside the repository. The `pclk` stop in `reset_min` catches a
  bridge that serves a request without first seeing the two toggles equal
  in 5 of its 12 trials, since a restart 500 ns after the release comes
  after the stale answer is done, and the first read in the window ended
  with the error response in all 12, so the branch that takes a value
  there never ran. No run checks a one-word spill packet whose word waits
  aside. The phase that cuts a spill packet at every buffer entry is tuned
  to the present link and lane timing. Several of the new checks were
  never seen to fail, among them the packets out of the full buffers in
  `port_gbps` and the counter checks of the new `spill` phases
  (runs/bench-22.rst). An `rst_apb_n` asserted right at a `pclk` edge can
  leave the settings snapshot with a mix of old and reset bits for one
  sweep.
- The top is 180,874 cells against its size bar of 57,000, mostly flops
  with their inverters and the write slots beside the banks
  (doc/specification.rst, cell counts).
- The partition's clock trees reach their registers at 292.8 ps (clk_core)
  and 288.4 ps (clk_half) mean at the tree stage against the 280 ps budget
  (cts-port-10).
- The top's back end, further. The placement at density 0.50 spreads the
  estimator and the spill gearbox over the die, out of the bands that
  the plan gives them, and the south band's trees came late on
  groute-top-13, the skew that the hold buffers make up for. Fencing
  those units in their bands after global placement
  (`flow/scripts/band_fence.tcl`) overflowed global route in the bands, by
  378,270 and 14,913, so no unit is fenced in the committed settings
  (groute-top-9 to groute-top-11). The antenna stage keeps what it cannot
  repair. `make signoff`, written, has not yet run through. The top's
  first whole sign-off run (signoff-top-1, on route-top-8 and the RTL of
  c7f56df) passed bench, coverage, mutants, gate-level runs, equivalence
  and the RTL match on the final netlist, and failed structure (reserved
  APB bits, since listed), slack and electrical.
- The flat timing script (`make flat-timing`) fails both corners on
  route-top-9 (flat-2), as on route-top-8 (flat-1). Its first run took the worst setup slack from one
  path group only and passed clk_core with 1,862 failing endpoints; it now
  takes the least over all groups and fails any clock with a failing
  endpoint.
- Mutant survivors: partition 7, 25 and 93 and top 24 are proved
  equivalent by `make prove-mutants` on c7f56df (proofs-1). Top 4 and 92
  of an older draw were never caught (runs/bench-4.rst).
- Coverage misses `qbm_delay_estimator.sv:517` (the spill threshold from
  `SPILL_DELAY` above its floor) and the `packet_dead` release of
  `qbm_ingress_port.sv` (coverage-top-4).
- The top's placed goal holds on the committed flow at 3 threads
  (place-top-39 on the current RTL, place-top-37 before), the only count it ran at; the earlier flow met it at 4
  threads (place-top-24) and not at 6. The unlisted runs `line_rate_long`
  and `spill_stall` pass on the current RTL (bench-25, at -O0).

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (below) |
| `make sim` | builds the testbench with Verilator and runs the twelve listed runs |
| `make check-function`, `make check-function-port` | `signoff run` of lock, design and bench on each level |
| `make prove-mutants` | the equivalence proofs of mutants that no output can show |
| `make synth-port`, `make place-port` | the partition through synthesis or placement |
| `make cts-port`, `make route-port`, `make eco-port`, `make final-port`, `make views-port` | the partition's tree, routing, post-route ECO (repair with the routed parasitics, then a new route from the guides, in `ECO_ROUNDS` rounds, 3 by default), final database and its LEF, Liberty (one session a corner), netlist and GDS |
| `make synth-top`, `make floorplan-top`, `make place-top` | the top through synthesis, floorplan or placement |
| `make cts-top`, `make repair-top`, `make groute-top`, `make route-top`, `make final-top` | the top's tree, repair and routing stages (the detailed router stops after its second iteration, or after `ROUTE_END_ITERATION`); `PORT_VIEWS` names the folder of the partition's routed abstract, GDS and timing views, by default the partition's own final output |
| `make clock-report-top` | insertion and skew per clock domain on the top's tree |
| `make early-views-port` | the partition's placed abstract and a timing view for each corner from its global route, for trials of the top (`PORT_VIEWS=build/qbm_port_early`) before the partition is routed |
| `make check-floorplan-port`, `make check-modes-top` | floorplan and scan targets on the placed partition; every register clocked in both modes of the placed top |
| `make check-macro-snap` | the memory pin track check on a memory placed off the tracks, before and after the floorplan's snap |
| `make early-port`, `make early-top` | signoff's early checks of both levels |
| `make fourstate`, `make scan-shift-port`, `make scan-shift-top`, `make targets-port`, `make targets-top` | the project's own checks: four-state reset simulation, scan shift through every chain, and the targets that sign-off does not measure; `make checks-broken` shows each failing on a damaged input |
| `make flat-timing` | flat timing of both levels' final netlists at SS and FF |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, then `make checks flat-timing` |
| `make model` | the Murphi models (outside CI) |

`make ci` runs, and counts as it goes: `signoff run --only lock,design,bench,mutants`
on both levels; the four-state reset simulation; the partition through
placement, which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the floorplan
and scan check on the placed partition and on a damaged copy that it must
fail; the memory pin track check; synthesis of the top; and `signoff run
--early` on both levels.

`make signoff` has not run through yet: the top reached a routed database
and a GDS only stage by stage (route-top-8), so no run has rebuilt every
level to GDS in one go.

Build output goes to build/, which can be a link to a folder elsewhere.
