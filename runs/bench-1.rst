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
