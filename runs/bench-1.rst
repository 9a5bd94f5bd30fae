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
