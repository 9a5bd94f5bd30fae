Four-state, scan shift and target checks
========================================

Run ``checks-1`` is the first run of the project's own checks, which cover
what the sign-off does not: a four-state reset simulation of the top, a scan
shift through every chain of each level, and the implementation targets for
partition utilization, channel widths and SLVT share. The checks are in
``scripts/checks.mk``, and you run them from the project's root with the
build folder and the databases under check:

.. code-block:: text

   make -f Makefile -f scripts/checks.mk checks BUILD=... CHECK_PORT_DB=... CHECK_TOP_DB=...
   make -f Makefile -f scripts/checks.mk checks-broken BUILD=... CHECK_PORT_DB=... CHECK_TOP_DB=...

The first line runs each check on the design, and the second runs each check
on a damaged input that it must fail, for the reason that the damage gives.
Add ``-k`` to run every check when one fails.
A check that cannot run (a missing tool, file or report line, a crash or a
time-out) fails too.

Inputs
------

Every check ran on commit 947708c, with the check files of this record (not
yet committed) and at most two threads. The working tree held other changes,
but none to the RTL, the constraints or the models.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Source
   * - RTL
     - ``design.json`` at 947708c, for the four-state simulation.
   * - Partition
     - The routed database, netlist and abstract of run ``route-port-1``
       (``final.odb``, ``final.v`` and ``qbm_port.lef``, recorded at
       947708c), with the scan chain report of its scan stage. The routed
       partition still holds 2,003 markers of the detailed router.
   * - Top
     - The placed database of run ``place-top-9`` (257,638 instances, the
       RTL of commit 2c16a2f), with its scan chain report. The top has no
       routed database yet, and the pipelined RTL of commit 811bbab has not
       been placed.

The top's SDC at 947708c names registers that ``place-top-9`` does not have
(``u_cg_*rst_qtr*``, line 188). The scan trace reads only the clocks, which
come before that line, and it reports the stop.

Results
-------

The figures and times below come from one run of ``checks`` and one of
``checks-broken``, side by side with a thread each. They took 1,263 s and
1,296 s, and the time of each check is the sum of its stages.

.. list-table::
   :header-rows: 1
   :widths: 20 12 50 18

   * - Check
     - Result
     - Figures
     - Time
   * - ``fourstate``
     - FAIL
     - Every testbench check passes. Thirteen RTL assertions fail on
       unknown values (below).
     - about 90 s
   * - ``scan-shift-port``
     - pass
     - 5 chains (4 of 1,916 flops on ``clk_half``, 1 of 180 on
       ``clk_core``), 4,860 shifts in Icarus, 0 bits wrong, each output
       known after exactly its chain length
     - about 460 s
   * - ``scan-shift-top``
     - pass
     - 72 chains of 103,009 flops (62,752 in the partitions), the longest
       1,916, 4,860 shifts in Verilator, 0 bits wrong
     - about 700 s
   * - ``targets-port``
     - FAIL
     - utilization 61.7% (5,672.4 um2 in 163.62 x 56.16 um) against 58%
       within 2 points, and no SLVT cell among 39,164
     - under 15 s
   * - ``targets-top``
     - pass
     - 7 channels of 10.000 um (limit 10 um), and SLVT 19.5% of the top's
       229,963 cells and 8.3% with the eight partitions (limit 35%)
     - under 15 s

The utilization counts every placed cell but fill, taps included, over the
outline, as the specification sizes the partition. Run on the placement of
``route-port-1`` (33,227 cells), the same check reads 53.5% (4,911.5 um2). The
SLVT share counts logic cells only, without fill and taps.

Four-state simulation
---------------------

The RTL is converted by Yosys with its hierarchy kept and simulated in Icarus
with every register unknown at power-up. The testbench drives all eight
ports, the dequeue and spill ports and APB, asserts ``rst_core_n`` in
mid-traffic at each of the four divider phases (for 4, 7, 11 and 17
``clk_core`` cycles), and asserts ``rst_apb_n`` during an access. It
printed:

.. code-block:: text

   fourstate: resets: 5 of rst_core_n with power-up, asserted at divider phases 1111 (3 to 0), 1 of rst_apb_n in an access
   fourstate: clocks: 5 release edges, 587 clk_qtr edges with clk_half on all ten branches, 2321 cycles at the divided rates
   fourstate: admission: 2281 cycles checked at the table inputs, 31 updates written in all eight partitions at the end of their clk_half cycle, 31 of them changed the table
   fourstate: outputs: 4572 samples after a release with no control output unknown, 106 reset cycles with every ready, valid and flag low
   fourstate: traffic: 5918 beats taken, 257 requests, 625 dequeue beats, 66 spill beats, 29 APB accesses (4 core reads with pslverr)
   fourstate: testbench PASS

After each of the five releases the first ``clk_half_out`` and the first
``clk_qtr_out`` edge came on the same ``clk_core`` edge, 8 cycles after
``rst_core_n`` rose, and the release edge came 16 cycles after it, with two
``clk_qtr_out`` edges before it. The clocking chapter says that the half
gates start one ``clk_half`` cycle ahead of the qtr gates, while the RTL
holds them until the first qtr edge, and the simulation agrees with the RTL.

The RTL's own assertions stay in the converted netlist, and two of them fail
on unknown values:

.. code-block:: text

   fourstate: RTL assertion failed 2 times in qbm_fourstate_tb.dut.u_cg_fwd: assert (_15_);
   fourstate: RTL assertion failed 2 times in qbm_fourstate_tb.dut.u_cg_north: assert (_15_);
   fourstate: RTL assertion failed 2 times in qbm_fourstate_tb.dut.u_cg_south: assert (_15_);
   fourstate: RTL assertion failed 7 times in qbm_fourstate_tb.dut.u_link: assert (_2939_);

The first is the clock group's check that no ``clk_qtr`` edge comes within
three ``clk_core`` cycles of a change of the qtr reset copy. Its registers
``quiet`` and ``qtr_copy_seen`` have no reset, so ``quiet`` stays unknown
from power-up until the copy first changes, and the check fails at the two
``clk_qtr`` edges before the power-up release. It holds after that, and at
every later reset. This assertion backs the multicycle paths from the qtr
reset copies in the top's SDC, so for those two edges the four-state run does
not confirm it.

The second is the link manager's check that a retiring request writes the
queue's tail (``wq_cell == app_tail`` for an append). For an append to a
queue that was never used, ``tail_id`` is unknown, and the append loads the
head without reading it, so the check compares two unknown values. A probe
of the first failure showed ``wq_valid`` and ``wq_append`` high with
``wq_cell`` and ``app_tail`` both unknown.

Neither failure is an unknown value at a pin. Both need a change to the
RTL, which this run did not make. The clock group's check needs a reset for
``quiet`` and ``qtr_copy_seen``, and the tail check needs to be limited to
appends to a queue that is not empty.

Icarus 13 returned 1 from ``$isunknown`` for known values on this design
(``APB response unknown: pready 0, pslverr 0``), so the testbench tests the
parity of the bits instead. The conversion rewrites ``$onehot0`` in a copy of
the RTL, since ``read_slang`` does not know it.

Scan shift
----------

Each chain is traced in the database from ``scan_in`` to ``scan_out``
through buffers, inverters and the partitions, and is checked against the
flow's scan chain report (flop count, clock domain, first and last flop) and
against the interface chapter (chains 5P to 5P+4 through ``u_portP``, chain
50 on ``pclk``, chain 51 on ``clk_thru``, at most 2,000 flops, one domain a
chain). The partition's netlist ``final.v`` holds exactly the 39,164 cell
instances of ``final.odb``. The shift then holds ``test_mode``, ``scan_en``
and both resets high, runs every clock at 10 ns, and compares each output
with the bit that entered its chain a chain length earlier, inverted once a
flop.

The partition runs in Icarus, with the kit's cell models and a 10 ps delay
on every flop output. The top runs in Verilator, with the cells' functions
read from their TT Liberty by Yosys, the project's own clock gate model
(``models/cells/ICGx1_ASAP7_75t_R.v``), and every flop started at a random
value.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Top shift
     - Icarus, first version of the check
     - Verilator, ``checks-1``
   * - trace of both levels
     - 35 s
     - 38 s
   * - compile
     - 63 s
     - 653 s (Verilator 369 s, C++ 250 s)
   * - 4,860 shifts
     - 6,757 s
     - 5 s
   * - total
     - 6,857 s
     - about 700 s

The Icarus run read the placement of ``route-port-1`` and the same top,
before this record.

Verilator's data-flow optimizer and the C++ optimizer are turned off. With
both on, the same build took 1,517 s. Verilator needs 10.5 GB.

Damaged inputs
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Check
     - Damage
     - Result
   * - ``fourstate``
     - half gates open on the even counter phases
     - fails: ``clk_qtr_out rose without clk_half_out``
   * - ``fourstate``
     - the broadcast loads each admission update a ``clk_half`` cycle late
     - fails: ``admission update launched at cycle 336 missing at
       partitions``
   * - ``fourstate``
     - ``deq_empty`` takes an unknown value out of reset
     - fails: ``control output unknown``
   * - ``scan-shift-port``
     - scan enable of flop 91 of 180 in chain 3 tied low (Icarus)
     - fails on chain 3 alone: output never known, 4,681 of 4,681 bits
       wrong
   * - ``scan-shift-top``
     - scan enable of flop 676 of 1,351 in chain 45 tied low (Verilator)
     - fails on chain 45 alone: 1,586 of 3,510 bits wrong
   * - ``targets-port``
     - two of five cells SLVT, outline a fifth narrower
     - fails: SLVT 40.0%, utilization 77.2%
   * - ``targets-top``
     - two of five cells SLVT, ``u_port4`` 2 um north
     - fails: SLVT 51.7% and 45.0% with the partitions, channel 12.000 um

A missing database stopped the target check with ``ORD-0007`` and status 1.

What was not run or not checked
-------------------------------

- The four-state run covers the RTL, not a netlist, and it covers one seed.
- The top's shift ran on the placed top of ``place-top-9``, which predates
  commit 811bbab. It must run again on the routed top.
- Verilator simulates two states, so the top's shift does not show unknown
  values. The partition's shift in Icarus does, for the partition alone.
- The shift runs no capture cycle, so it does not test the scan flops'
  functional inputs or any fault coverage.
- The routed partition is not clean (2,003 markers), and the checks did not
  judge its layout.
- The channel check reads the placed top. The 2 points of the utilization
  band are the check's own tolerance, not a limit of the specification.
