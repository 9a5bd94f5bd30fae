Clock gating in synthesis
=========================

Runs ``synth-port-2`` and ``synth-top-2`` synthesized both levels at
a6747be with the flow's own synthesis script (``flow/scripts/synth.tcl``),
which runs Yosys's ``clockgate`` ahead of flop mapping and then the stock
ORFS script. Every group of at least four flops that share a clock and an
enable gets an ``ICGx1_ASAP7_75t_R`` in place of its enable muxes. The gate's
``SE`` is tied low in the netlist, and the scan stage joins it to
``scan_en``.

To separate the gates from the RTL changes since ``synth-port-1`` and
``synth-top-1`` (split admitted counts, one-hot bank selects), the same RTL
was also synthesized with gating turned off (``CLOCK_GATE_MIN_FLOPS`` set
above any group). The counts are from ``flow/scripts/cell_counts.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Gating
     - Cells
     - Flops
     - Enable cells
     - Clock gates
     - Area (um2)
   * - ``qbm_port``
     - off
     - 45,073
     - 7,844
     - 5,650
     - 0
     - 5,393.5
   * - ``qbm_port``
     - on (``synth-port-2``)
     - 31,201
     - 7,844
     - 293
     - 145
     - 4,219.3
   * - ``quillwort_bm``
     - off
     - 261,690
     - 40,598
     - 35,006
     - 25
     - 33,004.5
   * - ``quillwort_bm``
     - on (``synth-top-2``)
     - 207,222
     - 40,598
     - 6,591
     - 948
     - 28,079.9

Gating removes 31% of the partition's cells and 22% of its area, and 21%
of the top's cells and 15% of its area. The top's 25 gates with gating off
are the clock groups' own, which the RTL instantiates.

The minimum of four flops follows from the areas. An ``ICGx1_ASAP7_75t_R``
covers 0.262 um2, about three enable muxes, and each gate adds a sink to the
tree. In the partition the groups have 3, 6, 32, 256 or 276 flops, so the
minimum only keeps muxes on the 16 buffer slots' end flags (``last``,
``eop``, ``abort``).

The 293 enable cells that remain in the partition sit at 136 flops. They are
those end flags, and counters and pointers whose synchronous reset has
priority over the enable (``drop_bytes``, ``truncation_count``, the admitted
counts, ``error_count``), which ``clockgate`` leaves ungated. The count takes
as enable cells every cell that drives a flop's D and reads its output, so
part of each counter's increment logic is included, as in ``synth-1``.

Synthesis took 28 s for the partition and 7 min 25 s for the top, one thread
each.
