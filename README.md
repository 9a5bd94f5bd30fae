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

![qbm_port after placement](doc/images/qbm_port_place.png)

*qbm_port after placement (run place-port-1), 203.58 x 56.16 um.*

## Targets and results

The design is not signed off. Figures come from the runs named, recorded in
runs/, at the commits that runs/runs.csv gives.

| Target | Goal | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | partition: FAIL on 8 checks; top: not run whole; lock, design, bench and mutants pass in CI | signoff-port-1, CI |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 38.5 s on a loaded machine (20.6 s before the new mutant checks) | bench-8, bench-6 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 93.3%, 90% | mutants-8 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 93.3%, 95% | mutants-7 |
| RTL coverage, lines and branches | 90% | top 99.86%, 98.94%; partition 99.57%, 98.89% | coverage-top-2, coverage-port-3 |
| `cells_per_cycle` | at least 1.0 | 0.9990 in the 4,096-cycle window | bench-8 |
| `port_gbps` | at least 100 | 135.39 | bench-8 |
| line rate, paced sources, 72 to 9,216 bytes | ready never falls | never falls | bench-6, line_rate and line_rate_long |
| ready while the spill port stalls | ready never falls | falls for about 2,500 clk_half cycles | bench-7, spill_stall |
| first beat after a dequeue request | at most 8 clk_core cycles | 8 | bench-8, hazards |
| partition cells | 21,000 planned, 63,000 size bar | 31,201 | synth-port-2 |
| top cells | 19,000 planned, 57,000 size bar | 207,222 | synth-top-2 |
| partition setup, SS | within 5% of 889 ps at placement; met at sign-off | +1.0 ps placed; -38.5 ps routed | place-port-2, signoff-port-1 |
| partition utilization | 58% | 61.7% routed on the 163.62 um outline; 50.4% placed on the new 175.50 um one | checks-1, place-port-3 |
| top setup at placement, SS | within 5% of 889 ps | -277.8 ps | place-top-16 |
| channels between partitions | at most 10 um | 10 um | checks-1 |
| SLVT share | at most 35% of cells | top 19.5%; the partition uses none | checks-1 |
| scan shift through every chain | no bit wrong | 0 wrong, 5 partition and 72 top chains | checks-1 |
| four-state reset simulation | no unknown control output, aligned divided clocks | passes | CI |
| clock insertion, skew | 715 ps, 100 ps | partition trees 324 ps at SS; top registers 828.5 ps mean, 1,067.8 ps max | cts-port, cts-top-5 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.81% VDD | signoff-port-1 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the specification and interface
document, the reference model and the self-checking testbench, the model
checks of the link pipeline and the epoch rule (`make model`), mutants above
their bars at both levels, the constraints of both levels and both modes,
synthesis of both levels with clock gates, both levels through placement
with scan chains, and the project's four-state, scan shift and target
scripts. `NUM_BANKS` is set to 12 (doc/specification.rst, bank count).

Open, each listed in signoff/pending or in doc/design_review.rst:

- The top's placed timing is 233 ps short of the 5% goal on clk_core
  (place-top-16). Every failing path is in the ingress, where a port's
  request, grant or spare id crosses up to 250 um of the spine in the same
  cycle as its slot logic. A retimed ingress that gives each wire its own
  cycle reached -216.3 ps, but it lengthened the credit loop from 6 to 8
  cycles and broke the back-to-back 1,500-byte phase of `line_rate`, so it
  was not taken (runs/place-top-17.rst).
- `portP_ready` falls while the spill port stalls (`spill_stall`, not a
  listed run).
- The top is 207,222 cells against its size bar of 57,000, mostly flops and
  the 12-word out-of-order ingress buffers (doc/specification.rst, cell counts).
- The partition's back end. Its first routed database (route-port-1, on the
  163.62 um outline) kept 2,003 router markers, and its whole sign-off run
  failed gatesim, routing, lvs, slack, electrical, ir, drc and record
  (signoff-port-1). The outline is now 175.50 x 56.16 um with u_admission
  spread out, which nearly halved the router's markers after two passes
  (route-port-2), but that route was stopped for memory, and repair puts
  4,915 hold buffers on the scan chains.
- The top's back end. Its clock tree is built with one trunk to the matched
  gate groups, within 20.8 ps at the taps, but register insertion reaches
  1,067.8 ps against 715 (cts-top-5), repair after the tree runs only slew
  and wire repair, global routing still overflows, and detailed routing
  waits for the partitions to sit on the top's M4 track grid
  (runs/cts-top.rst, runs/route-top.rst). There is no top GDS and no whole
  sign-off run of the top yet, and no RTL freeze.
- The flat timing script (`make flat-timing`) waits for the top's final
  netlist and parasitics. It was run on the placed levels without clock
  trees, where it fails as it must.
- Mutant survivors 93 of the partition and 4 and 92 of the top have no test;
  7 and 25 of the partition are proved unable to reach the top's pins.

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
| `make cts-port`, `make route-port`, `make eco-port`, `make final-port`, `make views-port` | the partition's tree, routing, post-route ECO, final database and its LEF, Liberty (one session a corner), netlist and GDS |
| `make synth-top`, `make floorplan-top`, `make place-top` | the top through synthesis, floorplan or placement |
| `make cts-top`, `make repair-top`, `make groute-top`, `make route-top`, `make final-top` | the top's tree, repair and routing stages (detailed routing does not run through yet) |
| `make clock-report-top` | insertion and skew per clock domain on the top's tree |
| `make check-floorplan-port`, `make check-modes-top` | floorplan and scan targets on the placed partition; every register clocked in both modes of the placed top |
| `make early-port`, `make early-top` | signoff's early checks of both levels |
| `make fourstate`, `make scan-shift-port`, `make scan-shift-top`, `make targets-port`, `make targets-top` | the project's own checks: four-state reset simulation, scan shift through every chain, and the targets that sign-off does not measure; `make checks-broken` shows each failing on a damaged input |
| `make flat-timing` | flat timing of both levels' final netlists at SS and FF |
| `make model` | the Murphi models (outside CI) |

`make ci` runs, and counts as it goes: `signoff run --only lock,design,bench,mutants`
on both levels; the four-state reset simulation; the partition through
placement, which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the floorplan
and scan check on the placed partition and on a damaged copy that it must
fail; synthesis of the top; and `signoff run --early` on both levels.

There is no `make signoff` yet: the top does not route through, so no run
has rebuilt every level to GDS.

Build output goes to build/, which can be a link to a folder elsewhere.
