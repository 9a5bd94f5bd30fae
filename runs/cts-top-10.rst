Top clock tree on the routed partition views
=============================================

Runs ``cts-top-10`` to ``cts-top-16`` built the top's clock tree on the
placed top of ``place-top-23`` (RTL of 9a6706f, setup -163.1 ps at
placement), 4 threads, pinned, with the machine shared with a partition
run. For the first time the tree stage reads the partition's routed
abstract and its SS timing view (route-port-4, without its ECO), so the
partitions' clock pins carry the view's clock tree paths and their data
pins are timed.

The kept tree is ``cts-top-16``. It does not meet the plan: the latest
``clk_core`` register is at 879.9 ps against 715 ps, and the largest skew on
the worst paths among the related clocks is 118.8 ps against 100 ps. The
mean arrivals at the partitions and the top's port registers now lie within
30.7 ps of each other.

Partition insertion
-------------------

The partition's registers were taken as its clock pins plus 333.0 ps
(``cts-port-2``). A session of its own read the routed partition (its
final database and extracted parasitics, the SS libraries and the
partition SDC, whose BUFx4 drives the clock pins) and found the mean
arrival below the pins higher, so the figure was changed to 359.0 ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``clk_core``
     - 180
     - 360.8
     - 366.5
     - 370.4
   * - ``clk_half``
     - 7,664
     - 336.6
     - 359.1
     - 394.3

The SS view gives 330.2 to 346.5 ps (``clk_core``) and 268.6 to 338.2 ps
(``clk_half``) as its clock tree paths.

Where the late registers came from
----------------------------------

The tree stage now prints each local tree from the buffer that drives it
and the twenty latest registers with the clock cells above them. The runs
showed these causes:

- The trunk reaches the bank field and the ends of the bands late. The
  tap inputs of the bank slices are at 423 to 468 ps and those of the
  spine's end slices at 428 ps, while the partition taps are at 326 to
  343 ps. The root's wire to the hubs crosses the 175.5 um partition stack,
  and the channels between the partitions have no rows for a repeater.
- A synthesized gate of the estimator, the ingress or the bank field drives
  137 to 166 registers spread over 100 to 300 um. Its tree was built below
  the group's tree.
- The group gate was cut into slices of equal load count by height. A
  synthesized gate is one load, so one slice of the bank gate took 13,379 of
  its registers (``cts-top-10``). Cut by height alone, the estimator's
  slices ran over the width of the die, and the original gate stayed at its
  group's place. In ``cts-top-11`` the north core gate drove its local tree
  from 380 um away with a slew of 1,315 ps at its output (484 ps in the
  gate, 558 ps in the next buffer).
- The tree builder takes the synthesized gates as macros and clones the
  driver of a net that has both macros and registers, placing the clone
  near the registers (``clone_1_clk_drive_3`` at (51.4, 21.7) um).
- The partition's ``clk_half`` pin takes 18.3 fF in the view, and its
  ICGx1 brought it to 471.8 to 490.1 ps, 118 ps after the ``clk_core``
  pins (``cts-top-14``), so the partitions' half registers were estimated
  at 830.8 to 849.1 ps.
- The SRAM clock pins hung on a leaf of the bank registers nearest to
  them, which for banks 4 to 11 lay to the south.
- Padding read stale arrivals. In ``cts-top-11`` the balance session read
  ``port1_late`` at 287.0 ps on loading and at 173.6 ps after the SRAM pins
  had been padded, then padded it to 747.0 ps. Each later round read values
  that moved with the edits.

What was changed
----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect seen
   * - Synthesized gates split into copies, one for every 40 um of their
       loads' longer side, with 8 loads or more each
     - 311 of 1,057 gates split, 536 copies
   * - Group gates split by weight, the registers below each load, then
       moved to the nearest of the copies' centres in ten passes; the
       original gate goes to its own centre too
     - bank slices of 3,037 to 4,346 registers; the north core tree from
       1,223.7 ps mean to 517.9 to 734.2 ps
   * - ``u_cg_south`` and the spine's half gate split, three copies each
     - south trees 592.7 to 695.7 ps mean
   * - a BUFx16f beside every group gate that drives a local tree, and
       beside every partition clock gate
     - partition ``clk_half`` pins from 471.8 to 490.1 ps to 417.7 to
       437.6 ps, now within 10 ps of the ``clk_core`` pins
   * - a second root from the pin up and down the west strip to the west
       ends of the bands; BUFx24 on the trunk nodes with several long
       branches
     - taps of the corner slices from 492 to 504 ps to 233 to 286 ps; the
       root-level taps 15 ps later
   * - each SRAM clock pin on a buffer driven by the local tree of the
       nearest copy of its gate, padded to that tree's mean
     - SRAM pins 622.5 to 873.6 ps, against 793 to 942 ps in ``cts-top-9``
   * - the stage split in two sessions (``6_1_trees.odb``, then the
       balance), with every pad counted once from the arrivals read on
       loading at 25.5 ps a BUFx4
     - no stale reads; 454 delay buffers
   * - macro clusters of 8 in the tree builder (the default is 4)
     - no change larger than 10 ps on the bank trees
   * - register taps padded to the partitions' registers with a cap of
       900 ps, not 700 ps less their spread (``cts-top-16``)
     - spine groups from 622 to 745 ps mean to within 20 ps of 767.1 ps;
       related skew from 228.4 to 118.8 ps; hold misses at FF from 13,711
       to 8,501 endpoints, those at D from 8,347 to 3,027 (see the record
       of the top's repair on the routed partition views)

``-macro_clustering_size 16`` with a diameter of 50 um stopped the tree
builder with an assertion in ``SinkClustering::findBestMatching``
(``cts-top-13``).

Results
-------

From ``make clock-report-top`` on ``6_cts.odb``, late rising arrivals at
SS with placement parasitics. ``cts-top-14`` is the tree without the
partition drive buffers, and ``cts-top-16`` the tree of ``cts-top-15`` with
the new cap and the partition gates on one drive buffer. The report now
leaves the partitions, read as timing views, out of the register counts
(``cts-top-14`` counts their pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``cts-top-9``
     - ``cts-top-14``
     - ``cts-top-15``
     - ``cts-top-16``
   * - ``clk_core`` registers, mean and max (ps)
     - max 715
     - 673.4, 895.1
     - 702.3, 879.8
     - 702.4, 879.8
     - 753.1, 879.9
   * - ``clk_half`` registers, max (ps)
     - 715
     - 670.1
     - 690.0
     - 690.0
     - 764.6
   * - ``clk_qtr`` registers, max (ps)
     - 715
     - 807.3
     - 754.6
     - 754.6
     - 820.3
   * - partition ``clk_core`` pins (ps)
     - 350
     - 331.0 to 347.8
     - 353.8 to 372.1
     - 409.1 to 428.9
     - 388.8 to 408.9
   * - partition ``clk_half`` pins (ps)
     -
     - not reported
     - 471.8 to 490.1
     - 417.7 to 437.6
     - 397.5 to 418.2
   * - SRAM clock pins (ps)
     -
     - up to 942.2
     - 622.6 to 873.6
     - 622.5 to 873.6
     - 726.2 to 873.6
   * - spread of mean arrivals, partitions and top port registers (ps)
     - 30
     - 17.8 (at 333.0 ps inside)
     - 178.4
     - 125.9
     - 30.7
   * - largest skew on the worst paths among the related clocks (ps)
     - 100
     - 256.0
     - 228.4
     - 228.4
     - 118.8

.. code-block:: text

   clock_report: clk_core      47470    612.4    753.1    879.9    267.5
   clock_report: clk_qtr        3372    630.6    741.9    820.3    189.7
   clock_report: port registers: spread of mean arrivals 30.7 ps
   clock_report: related: clk_core to clk_core   65 worst paths, skew  -103.6 to   +80.7 ps
   clock_report: related: clk_qtr  to clk_half   31 worst paths, skew   +12.3 to  +118.8 ps

The groups that stay over the limit are later than the target already and
are not padded (balance step of ``cts-top-16``, target 767.1 ps):

.. code-block:: text

   cts: group bank_3            3955 registers, mean  826.0, latest  859.4, target  767.1 ps,  0 delay buffers
   cts: group north_qtr_0        827 registers, mean  823.5, latest  898.9, target  767.1 ps,  0 delay buffers
   cts: group spine_0           3563 registers, mean  738.1, latest  834.3, target  767.1 ps,  1 delay buffers
   cts: late  898.9 ps u_estimator/sweep_hit\[46\]$_SDFF_PN0_, 10 buffers, below clk_tap_north_qtr_0 u_cg_north/g_qtr.u_gate_qtr/u_icg

In ``cts-top-15`` the target was the partitions' registers (787.1 ps) held
to 700 ps less each group's spread, so every padded group stopped near
700 ps, about 100 ps before the bank groups. The partitions' registers are
at 756.5 to 777.2 ps in ``cts-top-16``, so with the partition's own tree
of about 359 ps no register of the family can be within 715 ps while the
partition pins are at 389 to 418 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
     - Peak memory
   * - ``cts-top-10``
     - stopped in legalization (DPL-0036 in the bank channels, default
       displacement); bank slice of 13,379 registers
     - 29 min
     - 3.6 GB
   * - ``cts-top-11``
     - balance stopped on a name lookup in its report; stale reads seen
     - 13 min
     - 3.0 GB
   * - ``cts-top-12``
     - one-step padding, band nodes; complete, its database was deleted
       after ``cts-top-14``
     - 7 + 16 min
     - 3.1 GB
   * - ``cts-top-13``
     - tree builder assertion with macro clusters of 16
     - 4 min
     - 2.7 GB
   * - ``cts-top-14``
     - complete, kept as ``6_cts_run14.odb``
     - 21 min
     - 3.1 GB
   * - ``cts-top-15``
     - complete; its database was replaced by that of ``cts-top-16``
     - 24 min
     - 3.1 GB
   * - ``cts-top-16``
     - complete, kept as ``6_cts.odb`` (copy ``6_cts_run16.odb``)
     - 7 + 21 min
     - 3.1 GB

Legalization with the flow's 110 um displacement takes about 12 of the
balance step's minutes.

Not met or not checked
----------------------

- Insertion: ``clk_core`` 879.9 ps, ``clk_qtr`` 820.3 ps and ``clk_half``
  764.6 ps against 715 ps; the partitions' registers are estimated at up
  to 777.2 ps.
- Skew: 118.8 ps on the worst ``clk_qtr`` to ``clk_half`` paths against
  100 ps, and 103.6 ps on ``clk_core`` to ``clk_core``.
- The register arrivals of the clock report are read per clock, and a
  register behind a divided clock's gate may also carry ``clk_core``
  through the gate. The report's ``clk_core`` count (47,470) includes
  such registers. This was not separated.
- The partitions' 359.0 ps includes the BUFx4 that the partition SDC puts
  on its clock pins. It was not taken out.
- In ``cts-top-15`` the partition gates also took the drive buffer of the
  local trees, so each partition pin sits behind two BUFx16f, which is
  part of the 55 ps by which the ``clk_core`` pins moved. The stage now
  leaves the partition gates out of the local trees (``cts-top-16``,
  partition ``clk_half`` pins 20 ps earlier).
- Next for the tree: a faster trunk to the bank field and the partitions
  (the bank taps and the partition pins are 100 to 150 ps later than the
  plan), and a tree builder setting that makes the bank and spine trees
  shallower than their 250 to 300 ps below the drive buffer.
