Top clock tree
==============

Runs ``cts-top-1`` to ``cts-top-5`` built the top's clock tree
(``make cts-top``, ``flow/scripts/top_cts.tcl``) on the placed top of commit
fb90dc4, 4 threads, pinned. The placed database reported:

.. code-block:: text

   place: cells 257748, cell area 36458.1 um2, macro area 107780.5 um2
   place: core 213707.1 um2, utilization 67.5%
   place: worst setup slack -277.8 ps, total negative slack -573025.9 ps

How the tree is built
---------------------

The stage builds the ``clk_core`` trunk itself, so that the tree builder
never sees it. A root buffer beside the pin drives two hubs at the spine's
west edge. One hub feeds two columns beside the stack, which carry the taps
of ``u_cg_port0`` to ``u_cg_port7``. The other feeds the spine, the bank
field and the clock generator. Each clock group and the clock generator
has a tap buffer at the middle of its gates and retiming flops. The nodes
are given in the settings, with BUFx24 hubs, BUFx16f and BUFx12 repeaters
and BUFx12 taps.

The taps are then balanced in two steps. The partition taps, the spine
tap and the forwarded half clock's tap are padded with BUFx4 buffers until
they are within one buffer's delay of the latest. The local trees are built
by ``clock_tree_synthesis -clk_nets`` on the gated nets below the bank,
spine and band gates and on ``pclk`` and ``clk_thru``. The bank, north and
south taps are then padded until their registers' mean arrival meets the
spine registers'. The SRAM clock pins are taken off before the local trees
and each gets a BUFx12 beside the pin, driven by the parent net of the leaf
buffer whose register is nearest. Last, ``clk_half_out`` and
``clk_qtr_out`` get delay buffers between their gate and their pin until
the pin meets the mean arrival of their port registers. Clock wires are
estimated with M5's figures (``set_wire_rc -clock -layer M5``) and route on
M5 and M6.

Runs
----

``cts-top-1`` used BUFx12 for every node and matched all fifteen taps.
Before padding the taps arrived from 272 to 460 ps, and the band taps
were the latest. Padding took every tap to 560 ps with 131 buffers, which
puts the partition pins far beyond their 350 ps. The stage then stopped
when it hung the SRAM pins, on a buffer that the tree builder leaves as a
dummy load, with no output net.

``cts-top-2`` had the two BUFx24 hubs and matched only the partition, spine
and forwarded-clock taps. The local trees of the north and south groups
came out over 1 ns deep:

.. code-block:: text

   [INFO CTS-0098] Clock net "north_clk_qtr"
   [INFO CTS-0099]  Sinks 128
   [INFO CTS-0101]  Average sink wire length 468.80 um
   cts: group north       3587 registers, mean 1561.7 ps
   cts: group south       3291 registers, mean 1483.2 ps

The placer had spread the estimator over the spine and the bank field
(register centre at (184, 233) um) and the spill gearbox into the east
logic channel (centre at (336, 360) um), while their clock groups stay
fixed in the north and south bands. From ``cts-top-3`` on, the stage moves
``u_cg_north`` and ``u_cg_south`` to the centre of their registers before
the trunk is built. ``cts-top-3`` was stopped in the trunk's seventh round:
a pad count rounded to the nearest buffer overshot the target by up to 13
ps, the latest tap set the next round's target, and the matched taps crept
from 311 to 367 ps. The count now never passes the target by more than the
tolerance.

``cts-top-4`` completed, but each SRAM pin sat on a leaf net, and
``g_bank[11]`` was clocked at 1,363 ps, 560 ps after its registers, so
that its read paths missed by 444 ps. ``cts-top-5`` gives each SRAM pin
its own buffer and is the tree kept.

Clocks of ``cts-top-5``
-----------------------

Trunk and taps, from the stage's report at SS with placement parasitics
(taps before the second step, some lines left out):

.. code-block:: text

   cts: tap fwd_half    327.6 ps
   cts: tap port0       315.9 ps
   cts: tap port3       336.6 ps
   cts: tap spine       328.6 ps
   cts: tap bank        287.7 ps
   cts: tap north       219.6 ps
   cts: tap generator   352.4 ps
   cts: matched taps within 20.8 ps with 23 delay buffers
   cts: group spine      30509 registers, mean  817.8 ps
   cts: group bank        1806 registers, mean  809.9 ps
   cts: group north       3587 registers, mean  797.6 ps
   cts: group south       3291 registers, mean  800.3 ps
   cts: clk_half_out 693.0 ps at its pin against 680.1 ps at its port registers, 12 delay buffers
   cts: clk_qtr_out 773.9 ps at its pin against 781.0 ps at its port registers, 14 delay buffers

Insertion by domain, from ``scripts/clock_report.tcl`` (``make
clock-report-top``) on ``6_cts.odb``, late rising arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
     - Setup skew (ps)
   * - ``clk_core``
     - 35,764
     - 315.9
     - 828.5
     - 1,067.8
     - 751.9
     - 677.3
   * - ``clk_half``
     - 80
     - 543.9
     - 549.5
     - 574.8
     - 30.9
     - 75.7
   * - ``clk_qtr``
     - 3,372
     - 651.9
     - 706.0
     - 793.2
     - 141.2
     - 349.2
   * - ``clk_thru``
     - 640
     - 735.4
     - 743.0
     - 749.5
     - 14.1
     - 78.0
   * - ``pclk``
     - 1,132
     - 399.2
     - 411.7
     - 423.4
     - 24.2
     - 136.1

The setup skew is the timer's own (``report_clock_skew``), for paths
captured by each clock. The script also gave:

.. code-block:: text

   clock_report: sram: 26 clock pins from 779.1 to 962.7 ps, mean +36.3 from the clk_core registers
   clock_report: partitions: clk_core pins of 8 partitions from 338.3 to 359.7 ps, spread 21.4
   clock_report: port registers: 1254 top registers, mean 846.5 ps; partitions' registers estimated 671.9 to 693.3 ps (pins + 333.0)
   clock_report: port registers: spread of mean arrivals 174.6 ps

Against the budgets of the clocking chapter:

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Limit
     - ``cts-top-5``
   * - ``clk_core`` pin to the partition clock pins
     - 350 ps
     - 338.3 to 359.7 ps, two partitions over
   * - total insertion of a ``clk_core``-family register
     - 715 ps
     - mean 828.5 ps, up to 1,067.8 ps
   * - spread of mean arrivals at the partitions and the top's port
       registers
     - 30 ps
     - 174.6 ps (partitions estimated)
   * - skew on paths among the related clocks
     - 100 ps
     - 677.3 ps on ``clk_core``

Timing at SS after the tree, with the SDC read again:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup worst (ps)
     - Hold worst (ps)
   * - ``clk_core``
     - -916.0
     - -732.1
   * - ``clk_half``
     - +93.7
     - -88.1
   * - ``clk_qtr``
     - -261.3
     - -103.1
   * - ``clk_thru``
     - +263.8
     - -80.5
   * - ``pclk``
     - +5,151.4
     - +14.2

The total negative setup slack is -1,163,101.3 ps.

What is wrong with the tree
---------------------------

The trunk meets its part: the partition pins are within 22 ps of each
other and at most 10 ps over their 350 ps. The local trees do not. The
spine's gate drives 711 gates and 7,126 flops over the whole 520 um height
of the spine, and the tree builder made both trees 8 levels deep
(``Average sink wire length 276.75 um``), so the spine's registers clock
490 ps after their tap, against the 280 ps of the plan. The bank and band
groups were padded to match them. The mean insertion is therefore 114 ps
over the 715 ps limit.

The retiming flops of every group and the clock generator's flops hang on
the trunk taps, about 500 ps before the registers that they feed. The worst
setup path runs from the clock generator to the moved north group and
crosses the die through the buffers that placement repair had left for the
north band (-916.0 ps). The worst hold paths run from the group flops into
the ingress registers (``u_cg_port1/g_core.en_core_q`` to
``u_ingress/g_port[2].u_port/in_bytes[4]``, -732.1 ps).

Not done in this pass:

- The top registers on the partition pins are not clocked later by the
  partition's insertion. Their mean arrival (846.5 ps) is already 153 to 175
  ps after the partitions' estimated registers, so the spread is missed the
  other way, and the fix is a shallower spine tree, not a delay.
- The partitions' registers are estimated from their pins and the 333 ps
  of ``cts-port-2``, since the partition is read as its abstract.
- FF was not timed in this stage; the repair stage reads both corners.
- The related-clock section of the clock report crashed the timer
  (signal 11) after the pair ``clk_core`` to ``clk_core`` (200 worst paths,
  skew -371.5 to +27.1 ps) on this database and was rewritten; the rewrite
  has not run yet, so the skew among the related clocks comes from
  ``report_clock_skew`` alone.
- The report has not yet been seen to fail on the placed database, which
  has no tree (``make clock-report-top-bad``). Its earlier run on this
  database failed on its related-clock section, which is no bad input.
- No layout picture was made (``make image-top`` has not run).
