Partition routing with M2 derated
=================================

Run ``route-port-1`` took the partition from the floorplan to the routed
views (``make final-port views-port``, 8 threads). It uses the scan chains
grouped by clock gate in 4 um columns, and the SDC that leaves ``scan_en``
and ``test_mode`` free in shift. The flow times func with both pins free in
either case, so placement, tree and repair came out as before (33,227 cells
and +0.5 ps at placement).

The detailed router did not converge on the previous database. It had no
global overflow with M2 counted whole, but after six iterations it still
showed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5863.
   Short             1094     59    345      9    410      1      7
   eolKeepOut         978      0    472      0    665      0     21

Of these, 45% were on M2, where the guides asked for more than the cells'
pins leave, most of all over ``u_admission``. The global router now takes
45% of M2 out of its capacity (``route_layer_adjustments``), which moves
the demand to M4 with no overflow:

.. code-block:: text

   M2              144713         95157           65.76%             0 /  0 /  0
   M4              331380        205914           62.14%             0 /  0 /  0
   Total          1229227        522335           42.49%             0 /  0 /  0

The router was stopped after four iterations (``route_end_iteration``) so
that the run would end in time. It left 2,003 markers, most of them shorts
and end-of-line spacing on M2 to M4. The routed partition is therefore not
clean, and the markers must be cleared by more iterations before sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, M2 whole
     - ``route-port-1``, M2 at 55%
   * - markers after iteration 0
     - 32,375
     - 24,622
   * - markers after iteration 1
     - 13,284
     - 10,050
   * - markers after iteration 2
     - 11,831
     - 8,722
   * - markers after iteration 3
     - 7,553
     - 2,003 (stopped)
   * - global route wire (um)
     - 360,769
     - 370,541

Timing at each stage, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (worst, total)
     - Hold FF (worst)
     - Setup FF (worst)
   * - placement, ideal clocks
     - +0.5, 0.0
     - not timed
     - not timed
   * - repair
     - +11.9, 0.0
     - +8.5
     - +169.6
   * - global route
     - +6.6, 0.0
     - +9.2
     - +173.9
   * - final, extracted
     - -38.2, -977.2
     - +1.2
     - +157.0

The final setup miss stays within 5% of 889 ps (44.4 ps). The final hold at
FF is met, but by less than the 4 to 6 ps by which a block's hold reads
worse in flat timing. The final partition has 39,164 cells and 5,642.2 um2
of cells in 9,100.5 um2 of core (62.0%). The detailed route took 1 h 43 min.

The fill stage failed first with ``[ERROR DPL-0050] No fillers found for
RVTN``. It now places the fillers of every Vt. The GDS step failed with
``Cannot determine format from filename in Layout.write`` and now writes
``final.new.gds`` before the rename.

The shift mode was checked on the placed partition with
``flow/scripts/top_modes.tcl`` run with ``LEVEL=qbm_port`` (the commands of
``make check-modes-port``). No register clock pin lacks a clock in func or shift,
and check_setup is clean in both. With the old SDC, which held both pins at
1 in shift, 7,104 of 7,844 register clock pins had no clock.

Not checked: the routed timing at TT, flat timing with the top, and the
whole sign-off run, which had only started when this record was written.
