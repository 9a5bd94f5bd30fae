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
| sign-off | SIGNOFF PASS at both levels | not run whole; lock, design, bench and mutants pass | CI, mutants-2 |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 20 s | bench-5 |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | mutants-3 |
| RTL coverage, lines and branches | 90% | top 99.85%, 99.02%; partition 99.57%, 98.89% | coverage-top-1, coverage-port-2 |
| `cells_per_cycle` | at least 1.0 | 0.9990 in the 4,096-cycle window | bench-5 |
| `port_gbps` | at least 100 | 135.39 | bench-5 |
| first beat after a dequeue request | at most 8 clk_core cycles | 8 | bench-3, hazards |
| partition cells | 21,000 planned, 63,000 size bar | 31,201 | synth-port-2 |
| top cells | 19,000 planned, 57,000 size bar | 207,222 | synth-top-2 |
| partition setup at placement, SS | within 5% of 889 ps | +1.0 ps | place-port-2 |
| partition utilization | 58% | 53.9% of 163.62 x 56.16 um | place-port-2 |
| top setup at placement, SS | within 5% of 889 ps | -456.9 ps (link offers only) | place-top-12 |
| channels between partitions | at most 10 um | 10 um | top floorplan |
| clock insertion, skew, SLVT share, IR drop | 715 ps, 100 ps, 35%, 3% | partition trees 333 ps at SS; the rest not built yet | cts-port |

## What is closed and what is open

Closed: the RTL of every unit at full size, with the corrected epoch rule
(a queue changes path only through drop), the specification and interface
document, the reference model and the self-checking testbench, the model
checks of the link pipeline and the epoch rule (`make model`), mutants above
their bars, the constraints of both levels and both modes, synthesis of both
levels with clock gates, and the partition through placement with scan
chains. `NUM_BANKS` is set to 12 (doc/specification.rst, bank count).

Open, each listed in signoff/pending or in doc/design_review.rst:

- The top's placed timing is not within 5% of the clk_core period. The
  registered link offers alone took it from -589.1 ps (place-top-9) to
  -456.9 ps (place-top-12). Commit 811bbab also pipelines the spare id
  hand-off, the reset fanouts, the bank arbiter, the estimator, the spill
  counters and the link manager (synthesis-only timing at SS met on every
  clock), but that RTL has not been placed yet.
- `line_rate` passes with one beat of margin: the fullest partition buffer
  peaks at 12 beats.
- The workload figure is two cells short of 1.0 in the 4,096-cycle window,
  from cells in flight at the window's edges.
- The top is 207,222 cells against its size bar of 57,000, mostly flops and
  the 12-word out-of-order ingress buffers (doc/specification.rst, cell counts).
- Six mutants survive (runs/bench-1.rst); three are argued equivalent but
  not proved.
- Both clock trees at the top, routing and GDS of the top, and every
  sign-off check after placement. Four-state, scan shift and flat timing
  scripts do not exist yet.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (below) |
| `make sim` | builds the testbench with Verilator and runs all twelve runs |
| `make check-function` | `signoff run` of lock, design and bench on the top |
| `make synth-port`, `make place-port` | the partition through synthesis or placement |
| `make synth-top`, `make floorplan-top` | the top through synthesis or floorplan |
| `make check-floorplan-port` | floorplan and scan targets on the placed partition |
| `make early-port`, `make early-top` | signoff's early checks of both levels |
| `make model` | the Murphi models (outside CI) |

`make ci` runs, and counts as it goes: `signoff run --only lock,design,bench` on both levels, with mutants on the
top; the partition through placement, which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply; the floorplan and scan check on the placed partition
and on a damaged copy that it must fail; synthesis of the top; and
`signoff run --early` on both levels.

Build output goes to build/, which can be a link to a folder elsewhere.
