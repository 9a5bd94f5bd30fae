Shorter clock trunk on the top
==============================

Runs ``cts-top-19`` to ``cts-top-25`` rebuilt the top's ``clk_core`` trunk on
the placed top of ``place-top-26``, with the partition's routed abstract and
SS timing view of ``route-port-7``, at 2 threads and one run at a time
beside other jobs. Each run took ``top_cts.tcl`` and ``top_cts_balance.tcl``
with the environment of the flow's ``run_stage``, then ``make
clock-report-top``. ``cts-top-22`` and ``cts-top-25`` ran the balance step
alone on the trees of ``cts-top-21`` and ``cts-top-24``, with the partition's
insertion set to the planned 280 ps. Every figure below is a late rising
arrival at SS with placement parasitics.

The kept tree is ``cts-top-24``. Its partition clock pins are at 304.2 to
331.4 ps against 350 ps. With the partition's tree at 280 ps, the latest
``clk_core``-family register is at 698.9 ps against 715 ps, the related
skew is 96.1 ps and the port registers' spread is 16.6 ps
(``cts-top-25``). With the partition's present 359 ps the top's groups are
padded to the partitions' registers at 674 to 690 ps, and their latest
registers reach 756.6 ps (``clk_core``) and 731.0 ps (``clk_qtr``).

Where the trunk's time went
---------------------------

The path of ``cts-top-18`` to ``u_port3/clk_half`` (408.4 ps) had five
buffers and the gate, with the wires estimated at M5's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire (um)
     - Wire (ps)
     - Cell (ps)
     - Input slew (ps)
   * - ``clk_core`` pin to ``clk_root``
     - BUFx24
     - 18
     - 16.1
     - 38.3
     - 38.9
   * - across the stack to ``hub_ports``
     - BUFx24
     - 183
     - 58.0
     - 63.0
     - 176.7
   * - ``column_south``
     - BUFx16f
     - 145
     - 37.3
     - 47.9
     - 121.2
   * - ``clk_tap_port3``
     - BUFx12
     - 122
     - 29.6
     - 44.8
     - 97.0
   * - ``u_cg_port3`` half gate
     - ICGx1
     - 1
     - 0.8
     - 35.3
     - 18.3
   * - ``clk_port_drive_7``
     - BUFx16f
     - 1
     - 0.1
     - 33.8
     - 39.0

Cells took 263 ps and wires 145 ps, the last 3.5 ps on the pin's own
net. The 183 um across the stack runs over the partitions, whose abstract
blocks M1 to M5, so it routes on M6 at 11.9 ohm/um, but every clock net
was estimated at M5's 19.3 ohm/um. The south column stood at 140 um, 123 um
from port 3's gate, while the north column stood at the middle of its
gates. The tap buffer served only as a point to pad, and four of the eight
partitions had one pad. Of the 551 delay buffers only 14 were on the trunk.
The balance step put 253 ahead of the 15 late taps (13 to 26 each), 151
ahead of the SRAM pins (3 to 7 each), 113 ahead of the register taps and
20 on the forwarded clocks.

The latest register (``g_bank[1].u_bank/read_addr_q[2]``, 857.7 ps) was 14
cells deep. Its tap was reached at 427.8 ps through five trunk buffers
(root, ``hub_east``, ``east``, ``field`` and ``field_south``), two more than
the partition taps. Its gate drove its drive buffer 23 um away, where the
final legalization had put it, so the gate took 60.6 ps against 35 ps and
the drive buffer saw a slew of 104 ps. The local tree below took 288 ps,
with a synthesized gate at the fourth level. The tap and the drive buffer
of the first north quarter slice, both placed beside its gate, ended 69 um
apart, since the cells of a moved group are put at one point and spread
only by the last legalization.

What was changed
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Effect seen
   * - ``cts-top-19``
     - clock nets routed on M6 and M7 and estimated with M6's figures
       (``clock_routing_layers``, ``clock_wire_layer`` in the tree
       settings)
     - crossing 58.0 to 38.7 ps; partition pins about 50 ps earlier; bank
       groups 694 to 769 ps mean on loading
   * - ``cts-top-20``
     - ``east``, ``field_north``, ``field_south`` and ``fall_1`` taken out:
       ``hub_east`` drives ``field``, which drives every bank tap, and the
       generator's node hangs on ``spine_south``; south column at 165 um
     - bank gates from 357 to 397 ps to 323 to 337 ps; bank groups 619 to
       683 ps mean on loading; partitions padded after the forwarded half
       clock's overshoot (below)
   * - ``cts-top-21``
     - gates legalized before the taps and drive buffers are hung, and the
       trunk, taps, gates and drive buffers held FIRM before the tree
       builder; trunk balance with a fixed target and the settings' pad
       delay
     - displacement of the second legalization at most 3.7 um; no
       partition padded; ``clk_core`` max 795.8 to 769.5 ps
   * - ``cts-top-23``
     - BUFx24 columns
     - partition gates 3.7 ps later; reverted
   * - ``cts-top-24``
     - partition gates on their column without a tap buffer
       (``clock_direct_taps``)
     - gate inputs 264.8 to 280.0 ps to 231.5 to 247.1 ps; the gates
       take 47.6 ps at the column's slew (84 ps) against 35 ps; partition
       pins about 20 ps earlier

In ``cts-top-20`` the forwarded half clock's tap, 192 ps early, got eight
pads at the trunk's first estimate of 24 ps each and landed 14 ps after the
latest partition. The next round took it as the target and padded six of the eight
partitions by one buffer. The target is now the latest tap of the first
round, and the first estimate is the settings' 25.5 ps. This change was
written while ``cts-top-21`` was starting, and that run read it with the
legalization change, so the two were tried together.

Results
-------

From ``make clock-report-top`` on each run's ``6_cts.odb``. The partition's
insertion is 359.0 ps except in ``cts-top-22`` and ``cts-top-25`` (280.0 ps).
Delay buffers are given as those of the trunk and those of the balance step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``cts-top-18``
     - ``cts-top-19``
     - ``cts-top-20``
     - ``cts-top-21``
     - ``cts-top-23``
     - ``cts-top-24``
     - ``cts-top-22``
     - ``cts-top-25``
   * - partition ``clk_core`` pins (ps)
     - 350
     - 388.2 to 407.0
     - 336.2 to 358.6
     - 340.3 to 363.6
     - 326.7 to 343.5
     - 330.1 to 347.3
     - 304.2 to 323.1
     - 326.7 to 343.5
     - 304.2 to 323.1
   * - partition ``clk_half`` pins (ps)
     - 350
     - 397.4 to 416.8
     - 346.3 to 369.1
     - 350.2 to 374.1
     - 337.4 to 351.7
     - 340.8 to 355.5
     - 314.8 to 331.4
     - 337.4 to 351.7
     - 314.8 to 331.4
   * - ``clk_core`` registers, min, mean, max (ps)
     - max 715
     - 580.7, 764.4, 857.7
     - 524.8, 706.6, 795.9
     - 591.9, 719.1, 795.8
     - 564.8, 695.6, 769.5
     - 564.8, 698.5, 782.0
     - 539.5, 673.9, 756.6
     - 486.6, 625.9, 698.8
     - 486.6, 615.1, 698.9
   * - ``clk_qtr`` registers, max (ps)
     - 715
     - 819.2
     - 751.3
     - 783.2
     - 757.5
     - 757.5
     - 731.0
     - 678.4
     - 652.9
   * - SRAM clock pins (ps)
     -
     - 713.5 to 804.0
     - 667.7 to 738.4
     - 677.9 to 734.9
     - 677.9 to 734.9
     - 677.9 to 734.9
     - 651.4 to 708.4
     - 605.3 to 709.5
     - 590.0 to 709.5
   * - port registers, mean and spread of mean arrivals (ps)
     - spread 30
     - 776.4, 20.0
     - 718.4, 22.8
     - 729.2, 23.9
     - 703.0, 14.3
     - 704.6, 14.7
     - 681.7, 16.6
     - 628.5, 14.3
     - 610.3, 16.6
   * - largest skew on the worst paths among the related clocks (ps)
     - 100
     - 92.6
     - 101.8
     - 90.3
     - 90.9
     - 90.9
     - 89.5
     - 88.3
     - 96.1
   * - delay buffers
     -
     - 14 + 537
     - 9 + 551
     - 14 + 615
     - 7 + 577
     - 7 + 583
     - 6 + 537
     - 7 + 442
     - 6 + 405

The clock report of ``cts-top-24``:

.. code-block:: text

   clock_report: clk_core      47663    539.5    673.9    756.6    217.2
   clock_report: clk_qtr        3372    588.2    680.3    731.0    142.8
   clock_report: partitions: clk_core pins of 8 partitions from 304.2 to 323.1 ps, spread 18.9
   clock_report: partitions: clk_half pins of 8 partitions from 314.8 to 331.4 ps, spread 16.6
   clock_report: port registers: spread of mean arrivals 16.6 ps
   clock_report: related: clk_half to clk_core    9 worst paths, skew   -89.5 to   -54.3 ps

With the partition's insertion at 359 ps the groups are padded to the
partitions' registers (684.1 ps in ``cts-top-24``), and the latest register
(``u_ingress/g_port[1].u_port/spare_q[0]``, behind a synthesized gate of
spine slice 1) lies 72 ps above that, at 756.6 ps. On loading, before any
pad, the latest groups of ``cts-top-24`` are:

.. code-block:: text

   cts: group bank_3            3841 registers, mean  682.5, latest  705.4
   cts: group bank_1            4211 registers, mean  647.7, latest  676.7
   cts: group spine_0           2530 registers, mean  637.9, latest  675.7
   cts: group north_core_1       533 registers, mean  637.6, latest  671.9

The path of ``cts-top-24`` to ``u_port4/clk_half``, now the latest
partition pin (331.3 ps), has four buffers and the gate. Cells take 225 ps
and wires 106 ps:

.. code-block:: text

   clk_root                 BUFx24   in  16.1  out  54.8
   clk_trunk_hub_ports      BUFx24   in  93.5  out 150.1   slew in 120.1
   clk_trunk_column_north   BUFx16f  in 176.1  out 223.8   slew in  89.1
   u_cg_port4 half gate     ICGx1    in 245.0  out 292.6   slew in  83.8
   clk_port_drive_9         BUFx16f  in 292.8  out 327.3

At 280 ps (``cts-top-25``) the balance target falls to 605.1 ps. Bank
slices 0, 1 and 3, spine slice 0 and two north core slices are later than
that on loading (622.9 to 682.5 ps mean) and take no pad. The latest
register is at 698.9 ps, close to the 705.4 ps that bank slice 3 reaches
on loading without a pad, so the tail now comes from the trees themselves
and no longer from padding. The related
skew rises to 96.1 ps on a ``clk_qtr`` to ``clk_core`` path, whose
registers were not traced. The latest clock pin of all is the SRAM clock
of ``g_bank[6]`` (709.5 ps), padded by eight buffers to the mean of bank
slice 3's registers. On its path ``hub_east`` now drives a net of 411 um
(half perimeter) with ten loads, and the field node sees a slew of 156 ps
and takes 63.6 ps. The bank trees take 340 to 380 ps from their tap's input
to the mean of their registers, against 310 to 340 ps for the spine's
(``cts-top-19``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (tree + balance)
     - Peak memory
   * - ``cts-top-19``
     - complete
     - 6 + 5 min
     - 3.2 GB
   * - ``cts-top-20``
     - complete
     - 8 + 5 min
     - 3.5 GB
   * - ``cts-top-21``
     - complete
     - 6 + 5 min
     - 3.5 GB
   * - ``cts-top-22``
     - complete, balance alone on the trees of ``cts-top-21``
     - 4 min
     - 3.1 GB
   * - ``cts-top-23``
     - complete, reverted
     - 6 + 4 min
     - 3.5 GB
   * - ``cts-top-24``
     - complete, kept as ``6_cts.odb``
     - 6 + 3 min
     - 3.6 GB
   * - ``cts-top-25``
     - complete, balance alone on the trees of ``cts-top-24``
     - 5 min
     - 3.1 GB

Times are wall clock beside other jobs. The clock report took about 6
minutes a run.

Not met or not checked
----------------------

- Insertion at the partition's present 359 ps: ``clk_core`` registers up
  to 756.6 ps and ``clk_qtr`` up to 731.0 ps against 715 ps
  (``cts-top-24``). The figure meets 715 ps only with the 280 ps of the
  budget, which the partition does not reach yet.
- At 280 ps the related skew is 96.1 ps, inside 100 ps by 3.9 ps, and the
  latest register lies 83.8 ps above the ``clk_core`` mean. Neither the
  skew path nor the latest register was traced. The bank field's trees are
  later than the target, and shallower bank trees, more bank slices or a
  repeater between ``hub_east`` and ``field`` were not tried.
- Every figure is an estimate from placement at SS. Nothing was routed,
  extracted or timed at FF, and neither repair nor the global route ran on
  these trees.
- The horizontal clock runs are estimated at M6's own figures. The
  vertical runs on M7 have 5% more resistance and 17% less capacitance than
  the estimate. Which layers the global router gives the nets that end at
  register clock pins was not checked. If they take the signal layers, the
  estimate is optimistic for them, as M5's was.
- Moving the clock nets from M5-M6 to M6-M7 changes the track demand on
  M5, M6 and M7. The global route's overflow (635 in ``groute-top-6``) was
  not measured again.
- The trunk, taps, gates and drive buffers are FIRM in ``6_cts.odb``. On
  the paths traced in ``cts-top-24`` the balance step's legalization left
  each gate beside its tap and drive buffer. The repair stage, which
  legalizes again, was not run on this database.
- The level settings still describe the M5 estimate. The tree settings,
  read after them, set M6.
- The legalization change and the fixed trunk target were tried together
  in ``cts-top-21``, so their effects are not separated. The trunk's
  rounds show that only the forwarded half clock was padded in that run.
- With the partition gates on their columns, a partition that needs a pad
  gets one chain ahead of each of its two gates. No run has needed one.
