First runs of the testbench on the whole design
===============================================

Runs ``bench-1`` and ``bench-2`` ran the twelve testbench runs on the RTL
(``python3 scripts/run_bench.py``, the same runs that ``signoff run --only
bench`` makes).

.. list-table::
   :header-rows: 1

   * - Run
     - bench-1 (e42ae81)
     - bench-2 (4df88ee)
   * - workload
     - pass, cells_per_cycle 0.9993
     - pass, cells_per_cycle 0.9993
   * - port_gbps
     - pass, 137.22
     - pass, 132.77
   * - hazards, overlap, free_low, reset_alone, reset_min
     - pass
     - pass
   * - spill, epoch, protocol
     - fail
     - pass
   * - line_rate
     - fail
     - fail
   * - reset_phase
     - pass
     - pass

In bench-1 no port ever saw a spill or drop state. The admission broadcast
read the estimator's update fields half a clk_qtr cycle after the toggle that
marked them, by which time the sweep had moved on, so each update was written
into the next queue's entry as a no-op:

.. code-block:: text

   ERROR: [5825] queue 17 did not reach state 0 (occupancy 308, state 1)
   ERROR: [7270] queue 7 did not switch to spill and back
   ERROR: [5358] DROP_PACKETS of port 5 queue 20 reads 0, expected 4

The fields are now held in clk_qtr registers loaded with the toggle. Once
spill traffic flowed, ``spill_lane_valid`` was seen high through
``rst_core_n``, because it is a clk_qtr register and clk_qtr stops in reset.
It is now gated with the unit's reset.

``line_rate`` still fails in bench-2 (``[1872] port0_ready fell``, one
clk_half cycle at 1,500 bytes on all ports with the egress streaming full
cells). The workload figure misses its goal of 1.0 by three cells in 4,096:
the dequeue count in the window is exactly 4,096, and the enqueue count,
taken at the pins from packets' end beats, moves between 4,093 and 4,096 when
the window is moved by up to 40 cycles. Both stay open in signoff/pending.

Not run yet: coverage, mutants, gate-level simulation.

Run ``bench-3`` (7568313), after the ingress credit loop was shortened from 8
to 6 cycles, passes all twelve runs, with ``cells_per_cycle`` 0.9995 and
``port_gbps`` 132.45. In ``line_rate`` the fullest partition buffer peaks at
12 beats against the ready threshold of 13, so the margin is one beat.

Run ``mutants-1`` (083bb8c, ``signoff run --only mutants``, 737 s) caught 24 of
30 mutants over all modules (bar 85%) and 12 of 20 in control logic (bar
70%). The 14 survivors are in the admission table reset, the arbiter's
round-robin pointer, the estimator's class select, fence and pop counters,
the free list's word count, the multiplier's reset value, the drop counters
and the ingress's spill and discard paths. None has a better test yet, and
both items stay in signoff/pending.

Bench and mutants on the switch-through-drop rule
-------------------------------------------------

Run ``bench-4`` (2c16a2f, ``make sim``) passed 12 of 12 runs in 27 s
together, with the checks of the corrected epoch rule and the new directed
phases (the epoch model's direct-switch trace, finding M2, a withdrawn wait,
one 9,216-byte packet a port with the free list at zero, all 64 queues
spilling, per-class thresholds, paired ``RATE`` reads). Each directed check
of the rule was seen to fail on a broken copy of the RTL: the old direct
switch, one finished count a port, a wait that is not withdrawn, switches
made only every fourth sweep, drop counters without forwarding and a wrong
class select. A copy with the admission table left out of reset still passed
``reset_phase``, so the check of the first packet after a reset has not been
seen to fail.

At 24-byte packets with no free cell (``free_low`` with
``+churn_bytes=24``, not one of the twelve listed runs) the bench tripped the
ingress assertion on the 6-bit backlog of discarded packets waiting for the
one-a-cycle report to the estimator. Commit 2c16a2f reports discards as a
per-port count each cycle, and that case now passes.

Run ``mutants-2`` (2c16a2f, ``signoff run --only lock,design,bench,mutants``,
648 s for mutants) caught 28 of 30 mutants (93%, bar 85%) and 16 of 20 in
control logic (80%, bar 70%), and both pending rows were removed. Six
survive:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why it survives
   * - 4
     - arbiter pointer of bank 6 stuck for port 7
     - changes only the order of ports at one bank, which the interface
       leaves free; per-port rates in ``port_gbps`` move by under 0.6 Gb/s
       and no test forces the starvation
   * - 23
     - reset value of a multiplier's partial product
     - the register is reloaded at every ``clk_qtr`` edge and the first
       decision comes at the fifth edge after reset, so the value never
       reaches a pin (equivalent by this argument, not proved)
   * - 92
     - ``in_spill`` stuck at 0 in the new-cell decision
     - delays an on-chip packet's id by a cycle or moves its discard from
       the input to the head, counted the same; not proved equivalent
   * - 95
     - ``in_last`` inverted in the open-packet flag
     - needs a cell of an ended packet cut while it waits for an id; no
       run produces that case
   * - 101
     - ``~slot_spill`` stuck in the cut mask
     - every valid spill slot is mapped, so the term is redundant
       (equivalent by this argument, not proved)
   * - 109
     - ``packet_dead`` not set for a cut first cell
     - a second cell of the packet cannot exist while the first is unmapped,
       since 16 words do not fit in 12 (equivalent by this argument, not
       proved)

Mutants after the timing pipeline (mutants-3)
---------------------------------------------

On the RTL of commit 811bbab, 27 of 30 mutants (90%) and 17 of 20 in the
control set (85%) were caught. Survivors 4 (arbiter pointer), 24
(multiplier reset constant), 92, 96 and 103 (ingress port) remain from
before. Survivor 21 is new: it changes the phase at which the clock
generator announces the release (``wraps == 2'd1`` in ``qbm_clock_gen``),
so the clk_qtr reset copies rise one clk_qtr edge early and the clk_qtr
flops leave reset before the other domains. No run notices it. It needs a
check that the clk_qtr reset copy equals the clk_core reset at every clk_qtr
edge, which the bench does not have yet.

Better tests for the survivors of mutants-3 (mutants-4)
-------------------------------------------------------

Each survivor of mutants-3 was looked up in the mutant netlist of that run
(``mutated.v``, where ``+signoff_mutant=N`` switches on one mutant) and rerun
on the bench with and without its change. Two of them now fail a run, two
are proved equivalent, and two are still open.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Outcome
   * - 21
     - ``wraps == 2'd0`` instead of ``2'd1`` in ``qbm_clock_gen``, so the
       clk_qtr domain leaves reset one clk_qtr edge before the release edge
     - caught by ``reset_phase``
   * - 96
     - ``in_last`` inverted in the clear of ``open_q`` (port 3), so the flag
       stays set after the first on-chip packet
     - caught by ``free_low``
   * - 103
     - ``slot_spill[2]`` stuck at 0 in the cut mask of port 1
     - proved equivalent
   * - 24
     - reset value of ``low_high`` in the spill multiplier set to 0x10
     - proved equivalent
   * - 4
     - bit 7 of ``(winner << 1)`` forced in the late pointer of bank 6
     - open, no test
   * - 92
     - ``in_spill`` stuck at 0 in the ``new_mapped`` decision of port 7
     - open, no test

Survivor 21. With the change the whole sweep of the delay estimator runs
one clk_qtr cycle ahead. The clk_qtr side of the spill unit also leaves
reset early, but its outputs stay gated until the release edge, so the
sweep is where the pins show the change. The bench cannot see the reset
copies, so ``reset_phase`` now checks the sweep's phase after two more
releases. Class 7 drops from one cell, queue 47 gets
one cell right after the release, and port 1 sends a one-word packet to
queue 47 at every clk_half edge around the expected drop. The first packet
that is dropped marks the edge at which the drop of queue 47's first visit
reached the ports. The specification gives no latency from a visit to the
ports, so the expected edge (212 clk_core cycles after the release edge) is
the one measured on the RTL, and the check holds the estimator to it after
both releases:

.. code-block:: text

   unmodified  release edge at 2760: 6 of 12 packets stored, first drop 212 cycles after the release edge
   mutant 21   ERROR: [3064] queue 47 first dropped a start beat 208 cycles after the release edge, expected 212

Survivor 96. The flag only matters when a cell of a packet that has
already ended is cut while it waits for an id. The flag then stays set, the
port starts to drop words, and the next packet keeps its first word only.
``free_low`` now ends with a phase in which the free list is held at zero
while every port alternates 16-byte on-chip packets with 64-byte spill
packets at 30 to 37 Gb/s, in two rounds with the rates reversed. A trace of
the ingress ports in an earlier version of this phase showed such cuts on
several ports but not on port 3, hence the two rounds. With the change,
port 3 keeps the first word of a spill packet and waits for the rest for
ever:

.. code-block:: text

   ERROR: [13271] sources did not finish their packets
   ERROR: [35453] port 3: 115 packets missing and 4 aborted, counters hold 8 drops, 92 free aborts, 2 truncations

Survivors 103 and 24 are proved equivalent by ``make prove-mutants``
(``scripts/prove_equivalence.py`` with SymbiYosys and Yices, about a minute
for both). Each case in ``tests/cases`` names the files, the change and the
invariants, and the script checks that the changed text occurs exactly once
in the RTL, so a case that no longer matches the RTL fails.

* Survivor 103. Every word slot that holds a spill word is marked mapped
  when it is written, so the ``~slot_spill`` term of the cut mask is
  redundant. The proof shows by induction on ``qbm_ingress_port``, from a
  start of zeros and under any inputs, that a valid spill slot is always
  mapped. Under that invariant the changed cut mask equals the original in
  every reachable state, so the two modules behave the same.
* Survivor 24. The wrong reset value reaches ``product`` one clk_qtr edge
  after a reset edge, while ``s4_valid`` is still low, and it changes the
  estimator's ``adm_state`` only while ``adm_valid`` is low, which the
  broadcast ignores. The proof compares the estimator with the broadcast,
  connected as in the top (``tests/cases/north_band.sv``), with and
  without the change. Every register of both copies is cut, and one step
  is checked from any state that meets three invariants tying ``low_high``,
  ``product`` and ``adm_state`` to the valid flags: every other register gets
  the same next value in both copies, every output matches, and the
  invariants hold again, as they do in the all-zero start. The registers of
  each invariant share ``clk_qtr``, which the script checks, so the step
  covers every order of the three clocks' edges.

The script was seen to fail as it should. A copy with the broadcast's reset
value of ``held_state`` changed, which the ports see, ends with a
counterexample (``equiv_broken_broadcast``, which the make target requires
to fail), and the case of survivor 24 without its invariants fails too.

Survivors 4 and 92 change only timing. Mutant 4 skips port 7 in the
late-pass round robin of bank 6 after ports 0 to 5 win, and keeps port 7
first after it wins. No port asks one bank often enough for this to starve
port 7, and the interface leaves the order of bank writes free. In a probe
with all eight ports sending back-to-back 256-byte packets against a
streaming egress, the port rates spread over 1.9 Gb/s without the change
and 2.7 Gb/s with it, all between 143.1 and 146.1 Gb/s. Mutant 92 leaves
the ingress port's mapping pending for one cycle after a spill cell's first
word arrives without a spare id. An on-chip cell that starts in that cycle
gets its id one cycle later, or is cut at the head instead of being
discarded at the input, and is counted the same. The specification gives
no ingress latency, so no check of the bench can tell. Both stay open, and
neither is equivalent, because the pins see the timing.

The line-rate requirement fails at longer packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe for mutant 4 ran the ``line_rate`` stimulus at more packet lengths.
With every port at exactly 100 Gb/s and the egress streaming full cells,
``portP_ready`` fell on the RTL at 2,048 and 9,216 bytes, and in one probe
once on port 1 at 1,500 bytes, when all eight streams started together with
no 72-byte phase before them. At 2,048 bytes alone no packet was dropped or cut, so the
buffer was not full and the ports fell behind the bank writes. The interface
promises that ready never falls at 100 Gb/s for packets of 72 bytes or more.
The bench keeps this as the run ``+test=line_rate_long`` (2,048 and then
9,216 bytes), which is not one of the twelve listed runs and fails on the
RTL:

.. code-block:: text

   [760] line_rate_long: every port at exactly 100 Gb/s of 2048-byte packets, egress streaming full cells
   ERROR: [850] port1_ready fell
   ERROR: [870] port0_ready fell
   [9947] line_rate_long: port1_ready was low in 92 watched clk_half cycles
   BENCH FAIL (8 bench errors, 0 model errors)

All eight ports fell, each in 65 to 92 watched clk_half cycles. The
requirement is not met and stays open.

Run mutants-4
~~~~~~~~~~~~~

Run ``mutants-4`` (``signoff run signoff/quillwort_bm.toml --only mutants
-j 2``, 1,620 s, on the RTL of 811bbab, which commit 1bdb6c5 still has,
with this bench) drew the same 50
mutants as mutants-3. Survivors 21 and 96 are now caught, by
``reset_phase`` and ``free_low``. Survivors 4, 24, 92 and 103 remain in
the command's count. The command did not try its own proof on them
(``survivors were not tried for differences that no output uses: the design
is too large``), so the proofs of 24 and 103 above do not change its
figures.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-3
     - mutants-4
     - Bar
   * - all modules
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 85%
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 70%

The twelve listed runs pass on the unmodified RTL in a build like the
command's (the mutant netlist with ``+signoff_mutant=150``), 32.8 s
together on a loaded machine, the longest ``protocol`` at 10.2 s.
``free_low`` and ``reset_phase`` took 2.0 s and 0.7 s there. With ``make
sim`` (Verilator ``--binary``, one build thread) on the RTL of de2f1d5,
whose changes arm the RTL's own checks only after a reset, all twelve pass
in 20.1 s together, with ``cells_per_cycle`` 0.9990 and ``port_gbps`` 135.39 as in
bench-5. ``free_low`` now runs 17,405 cycles (15,572 before) and
``reset_phase`` 4,267 (4,998 before, since its final drain now follows a
reset).

Not done: tests for survivors 4 and 92, and the line-rate miss above.
``signoff`` was not run with ``lock``, ``design`` or ``bench`` after these
changes, and coverage was not measured again.
