Top floorplan and the first placements
======================================

Runs ``place-top-1`` to ``place-top-5`` took the top from the gated netlist
of ``synth-top-2`` through the team's floorplan, power grid, scan and
placement stages (``make place-top``, 6 threads), with the partition's LEF
from ``place-port-2`` (163.62 x 56.16 um). Each run stopped on a fault of the
flow or the constraints, which was fixed before the next. The RTL was that of
commit 25b2171. Timing is at SS with scan flops, clock gates, 5% derates,
the locked uncertainty and ideal clocks.

Floorplan
---------

The die height is fixed by the stack, and the widths follow from the
netlist. The spine is sized from the cells of the ingress, the link manager,
the APB bridge and the clock groups at the target utilization with the growth
allowance, plus the two register files. The east zone is sized the same way
from the dequeue, with a floor of 10 um for the port buffers of the 542
``deq_*`` pins.

.. code-block:: text

   floorplan: die 372.60 x 570.00 um
   floorplan: stack x 6.00 to 169.62, 8 partitions of 163.62 x 56.16 with 10.00 um channels, 519.28 um tall
   floorplan: spine x 169.62 to 251.16 for 21829 um2 of cells, bank field to 362.04, east zone to 372.60 for 1252 um2
   floorplan: pins 2179 west, 542 east, 550 north, 1395 south
   floorplan: north  3956.0 um2 of cells in   9214.4 um2, 42.9%
   floorplan: south  1530.7 um2 of cells in   9214.4 um2, 16.6%

.. list-table::
   :header-rows: 1

   * - Zone
     - Extent (um)
     - Content
   * - west strip
     - x 0 to 6
     - a buffer on each port that meets a partition pin, taps
   * - partition stack
     - x 6 to 169.62
     - ``u_port0`` (south) to ``u_port7`` (north), 10 um channels kept out
   * - spine
     - x 169.62 to 251.16
     - ingress, link manager, both register files at mid-height facing west
   * - bank field
     - x 251.16 to 362.04
     - two pairs of columns, 18 um logic channels, an 8 um back channel
   * - east zone
     - x 362.04 to 372.60
     - dequeue, ``deq_*`` pins
   * - north band
     - y 545 to 570
     - estimator, APB, first pass-through stage
   * - south band
     - y 0 to 25
     - spill, second pass-through stage

The west pins are level with the partition pins that they feed. Bank b
takes pair b mod 2 and row b / 2, so each dequeue beat of four consecutive
banks reads two banks in each channel. The clock groups' gates and retiming
flops are fixed at their points of use: ``u_cg_port0`` to ``u_cg_port7``
beside each partition's clock pins, ``u_cg_spine`` at the middle of the
spine, ``u_cg_bank`` in the back channel at mid-height, ``u_cg_north`` and
``u_cg_south`` in the middle of their bands, and the two gates of
``u_cg_fwd`` at the ``clk_half_out`` and ``clk_qtr_out`` pins. Each
pass-through flop is fixed under the pin that it serves.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - What stopped it
     - Fix
   * - place-top-1
     - ``repair_timing`` started at -1,997.7 ps on 48,581 endpoints, worst
       ``u_cg_south/g_qtr.u_gate_qtr/u_icg/SE``. The flow timed ``scan_en``
       and ``test_mode`` as ``clk_core`` inputs with 89 ps of input delay,
       so both 40,000-sink nets had 800 ps to every flop.
     - In the flow only, their paths take seven ``clk_core`` cycles (the
       shift budget of 6,000 ps). Sign-off holds both pins at 0 in func and
       times them in shift.
   * - place-top-2
     - 15,089 endpoints failing, worst ``spill_lane_valid[1]`` at
       -1,711.1 ps: the path from ``rst_core_n`` through the reset gate had
       a bound of 889 ps less the 1,950 ps output delay.
     - ``spill_lane_valid[*]`` joined the other reset-gated pins in the
       false path from ``rst_core_n``.
   * - place-top-2
     - A full ``repair_timing`` on a copy ran 30 minutes for 1,166 moves
       (-1,200.7 to -768.7 ps); with ``-repair_tns 0`` it took 8 minutes to
       -644.5 ps.
     - The top repairs only its worst endpoint at placement
       (``place_repair_options``).
   * - place-top-3
     - DPL-0033: repair had upsized two AND gates of ``u_cg_fwd`` and
       ``u_cg_south`` that the floorplan had fixed.
     - Only the flops and gates of a group are fixed.
   * - place-top-4
     - DPL-0004: 483 taps in the channel rows, under the channels'
       keep-outs.
     - The channel rows are cut out, except in the west strip.
   * - place-top-5
     - Completed, but ``buffer_ports`` had buffered only 393 inputs: a port
       that meets only partition pins is skipped.
     - The floorplan buffers each such port (2,248) and marks its port net
       so that the place stage adds no second buffer.

The shift mode of the constraints no longer holds ``test_mode`` and
``scan_en`` at 1. OpenSTA passes no rising edge through an ICG whose ``SE``
is held at 1, and with both pins held 35,375 of 40,598 register clock pins
had no clock in shift on the floorplan of ``place-top-1``, while
``check_setup`` listed them only as 35,873 unconstrained endpoints. Shift now
leaves both pins free and holds ``SE`` at 1 only on the ``pclk`` and
``clk_thru`` scan flops, whose path from the ``clk_core``-timed ``scan_en``
would be a crossing bounded by 889 ps against 4,000 ps of input delay.

Figures of place-top-5
----------------------

.. code-block:: text

   place: cells 258200, cell area 36193.0 um2, macro area 107780.5 um2
   place: core 212169.6 um2, utilization 67.9%
   place: worst setup slack -701.3 ps, total negative slack -5036942.2 ps

The check of the floorplan (``scripts/check_floorplan.tcl``) passed on this
database, with 45.2% of the free rows used. The RTL paths that it showed are
given with the final run in ``place-top-6``.
