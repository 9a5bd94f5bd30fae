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
