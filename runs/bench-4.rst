Test pin assertions, a proof of partition mutant 93 and a full bank field
=========================================================================

The flow gives the paths from ``scan_en`` and ``test_mode`` a multicycle
of 7 ``clk_core`` periods (6,223 ps) for setup and 6 for hold, and a
maximum delay of 6,223 ps to ``pclk`` and ``clk_thru``, because these pins
change only at the shift rate and stay at 0 in functional mode. This record
adds the testbench assertions that back that exception, proves partition
mutant 93 unable to reach the partition's pins, and adds a check of the
bank field for the kind of fault of top mutants 4 and 92. Every run used the
working tree on 4440c16 with at most two threads, on a machine shared with
other jobs.

Test pins
---------

The functional testbench now drives ``scan_en`` and ``test_mode`` from its
own variables and fails any run in which either leaves 0, at any time from
power-up on. It also fails a run that ends with either pin away from 0, and
every run reports the changes that it saw:

.. code-block:: text

   [5178] hazards: test pins at 0 since power-up, 0 changes

The scan shift testbench (``scripts/scan_shift_bench.py``) no longer ties
the test pins high. The tester raises ``test_mode`` 9 ns and ``scan_en`` 8 ns
before the first shift edge, and lowers them after the last shift. A
monitor derives its condition from the constraint. The setup multicycle
times the pin's paths to 7 ``clk_core`` periods after the launching edge,
so every change must come at least 6,223 ps before the next rising edge of
the shift clock. The hold multicycle moves the hold check back to the
launching edge with a minimum input delay of 0, so a change must come after
the edge that launches it, never in the same time step as an edge. The
pins' 89 ps of input delay in func is left unused, which makes the check
slightly stricter than the constraint. All clocks of the shift testbench are
the one shift clock, so the same edges cover the ``pclk`` and ``clk_thru``
bound.

Run ``checks-2`` (``make scan-shift-port`` on the partition's scan database
``4_scan.odb``, made by ``make scan-port THREADS=1`` from this RTL) passed:

.. code-block:: text

   scan_shift: chain 3: 4860 shifts, 180 flops traced, first known output after 180 shifts, 0 of 4681 bits wrong
   scan_shift: test pins: 5 changes, nearest 8.000 ns before a clock edge and 6.000 ns after one, 0 faults
   scan_shift: PASS, 5 chains

Each assertion was seen to fail on a stimulus under ``tests/cases/``, through
a new target in ``scripts/checks.mk``:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - Stimulus
     - Result
   * - ``bench-test-pins-broken``
     - ``func_test_pins_broken.txt``: ``scan_en`` high for one cycle at
       cycle 2000 and ``test_mode`` at cycle 3000, in ``+test=hazards``
     - fails with both pins named. ``test_mode`` also opens the clock
       gates for a cycle, which the forwarded clock checks report
   * - ``scan-shift-port-pins-broken``
     - ``scan_test_pins_broken.txt``: ``scan_en`` rises 4 ns before the
       first shift edge and ``test_mode`` with it
     - fails with both faults, every chain still right (7 min 35 s)

.. code-block:: text

   ERROR: [2000] scan_en changed to 1 in functional mode
   ERROR: [3000] test_mode changed to 1 in functional mode
   ERROR: [3001] clk_half_out edges 1 cycles apart
   BENCH FAIL (6 bench errors, 0 model errors)

   scan_shift: ERROR, test pins changed at 6.00 ns, 4.000 ns before the clock edge at 10.00 ns, under the 6.223 ns of the multicycle
   scan_shift: ERROR, test pins (test_mode 1, scan_en 1) changed with the clock edge at 10.00 ns, inside the hold window
   scan_shift: FAIL, 0 of 5 chains, 2 test pin faults

The comment beside the exception in ``constraints/quillwort_bm.sdc`` now
names these checks. The partition's constraints have no exception on these
pins, so ``constraints/qbm_port.sdc`` is unchanged.

Partition mutant 93
-------------------

The mutant was read in the mutant netlist of a ``signoff run --only mutants``
of the partition, which was stopped once the netlist was written. In it the
write enable of ``table_state`` of queue 60 in ``u_admission`` loses its
``rst_core_n`` term, so an update that reaches the partition at a
``clk_half`` edge in reset is written after the reset value. The epoch of
the entry is not affected.

The case ``equiv_table_update_reset`` proves it unable to reach the
partition's pins. The new wrapper ``tests/cases/port_release.sv`` joins the
partition to the real ``qbm_adm_broadcast`` under one reset and lets that
reset last two ``clk_half`` edges or more. Two invariants carry the
induction: a reset edge that follows another finds ``port_adm_valid`` low,
and the two copies of the entry differ only between the two edges of such a
pair. The case passed in 1 min 46 s. The same case on a reset one
``clk_half`` edge long (``equiv_broken_reset_pulse``) fails its induction
step at the entry's invariant, as it must (1 min 50 s). Both are in
``make prove-mutants``.

The premise of two reset edges is not proved from the clock generator's
RTL. It rests on the matched group copies (``u_cg_port*`` and ``u_cg_spine``
retime one reset the same way), on the half gates shutting before the reset
copies fall, and on the release sequence of the interface (Resets, Core
reset), which the testbench checks at every reset of every run (the release
edge must be at least the third ``clk_qtr_out`` edge after the restart).

``scripts/prove_equivalence.py`` compared the registers of the two copies by
cell name, and Yosys numbers the words of a mapped memory in creation order,
so a change that added a cell renumbered every later word and the case
stopped with ``the two copies have different registers``. Memory words are
now compared without that number. ``make prove-mutants`` then passed all
five cases and failed both broken ones, as it must (9 min 48 s).

Top mutants 4 and 92
--------------------

Both were read in the top's mutant netlist, from a ``signoff run --only
mutants`` of the top that was stopped once the netlist was written.
Mutant 4 sits in the bank arbiter's round-robin update (``above``): bit 7
of the shifted winner, which is bit 6 of the winner, is held at 1. After any
other port wins, port 7 drops out of the pointer's upper set at that bank,
and after port 7 wins, it stays first. In the netlist the pointer is the
lowest byte of a 96-bit register, and the earlier records name bank 6, so
which bank it is was not settled. Mutant 92 removes a one-bit register term,
loaded from the spill lanes, from a condition in the spill path. The
netlist has no source names, and its source line was not found.

The specification (Memories and the cell layout) puts every word of every
cell at a fixed bank and address, and gives every address of every bank to
one cell. The ``workload`` run now spills while nearly every address holds
a live word. After its first drain it lets class 5 spill from one cell,
stores 360 full cells with the egress paused (``FREE_COUNT`` 368 before, 8
after), which fills 5,760 of the 6,144 bank addresses, and then has every
port spill
1,500, 257 and 72 bytes into the class 5 queues with ``spill_ready`` low at
random. The drain reads every stored cell back against the model, so a
spill word or stored word written to a wrong bank or address shows as a
corrupted byte. The run fails unless each port spills its three packets.

.. code-block:: text

   [25156] workload: bank field full: spilled packets by port: 3 3 3 3 3 3 3 3, 8 of them truncated, every stored cell read back

The 1,500-byte packets are truncated, because a port holds one lane for a
whole cell and a lane carries no more than the port's own rate, so a
``spill_ready`` that falls at random backs the lanes up. The interface
allows this. A first version that required them whole failed for that
reason and was changed.

The check was seen to fail on a scratch copy of the RTL, outside the
repository, in which every spill word of port 7 is also written to bank 0 at
the address that the port's output register holds, whenever bank 0 has no
other access. Of the twelve runs on that copy, ``workload`` failed in the
drain after the new phase, and ``free_low`` failed in its spill phase with
the free list at zero. The other ten passed, ``spill`` among them, most
likely because its stray words land on addresses that no later read uses,
which was not looked into:

.. code-block:: text

   [15178] workload: bank field full: every port spills 1,500, 257 and 72 bytes into class 5, spill_ready at random
   ERROR: [18906] dequeue of queue 3 requested at 18889: packet 6.620 (queue 3, 9216 bytes) byte 8016 is 58, expected ff
   BENCH FAIL (0 bench errors, 9 model errors)

The twelve runs were then built on the top's mutant netlist and run with
each mutant on. That build had the first version of the phase, whose eight
truncation errors appear with and without a mutant alike:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mutant
     - Outcome
     - What changed
   * - none
     - 11 pass, ``workload`` 8 model errors
     - the reference
   * - 92
     - the same as none
     - no line of any run's output but the simulator's own times
   * - 4
     - the same as none
     - cycles of ``workload``, ``port_gbps`` and ``line_rate``, and
       ``port_gbps`` 132.45 against 135.39

Neither mutant is caught. Mutant 4 slows every port by about 2% under
back-to-back 72-byte packets, but the interface gives no rate for sources
above line rate, and the figure's goal is 100 Gb/s. A fairness check at the
pins was considered and not written. By reasoning from the rates of the
specification, under any sustained overload the free list and the egress
(576 Gb/s against 1,152 Gb/s of ports) limit the block before the bank
field does, the excess
is discarded with ``portP_ready`` high, and the interface hides the order of
bank writes, so no pin shows which port a bank served.

Results
-------

Run ``bench-9`` (``make sim THREADS=2`` on the working tree) passed all
twelve runs, with ``cells_per_cycle`` 0.9990, ``port_gbps`` 135.39 and a
worst first-beat latency of 8 cycles, as in bench-8. The same command on
4440c16 before these changes, in its own build folder, gave the first
column. Only ``workload`` changed its cycles. The seconds are single times on
a machine at a load average near 8, and the build took 21 min 29 s.
``signoff run --only lock,design,bench`` passed on this bench at both
levels (the top's bench 17 of 17 items in 1,011 s, the partition's 16 of 16
in 825 s), with ``bench_cycles`` 25,156.

.. list-table::
   :header-rows: 1

   * - Run
     - 4440c16, cycles and time
     - bench-9, cycles and time
   * - ``workload``
     - 19,318, 2.2 s
     - 25,156, 3.9 s
   * - ``port_gbps``
     - 6,382, 0.7 s
     - 6,382, 0.8 s
   * - ``hazards``
     - 5,178, 0.4 s
     - 5,178, 0.5 s
   * - ``overlap``
     - 5,043, 0.5 s
     - 5,043, 0.5 s
   * - ``free_low``
     - 17,405, 1.7 s
     - 17,405, 1.9 s
   * - ``spill``
     - 52,636, 6.1 s
     - 52,636, 5.7 s
   * - ``epoch``
     - 13,356, 0.8 s
     - 13,356, 1.1 s
   * - ``protocol``
     - 48,789, 6.2 s
     - 48,789, 6.5 s
   * - ``line_rate``
     - 10,712, 1.0 s
     - 10,712, 1.2 s
   * - ``reset_alone``
     - 41,286, 4.5 s
     - 41,286, 6.3 s
   * - ``reset_min``
     - 39,869, 2.8 s
     - 39,869, 3.3 s
   * - ``reset_phase``
     - 8,204, 0.5 s
     - 8,204, 0.5 s
   * - all twelve
     - 27.4 s
     - 32.2 s

Not done
--------

- Mutants 4 and 92 of the top have no test that catches them.
- The mutant runs of either level were not run on this bench, so the
  sign-off's counts are those of mutants-7 and mutants-8, which still list
  93. Both mutant runs made here were stopped after their netlists were
  written.
- The shift ran on the partition's scan database, not on a routed one, and
  the top's shift (``make scan-shift-top``) was not run, since the top has
  no database on this machine. The shift testbench of both levels carries
  the new monitor.
- Coverage was not measured again.
