Top placement with wider bank channels
======================================

Run ``place-top-25`` placed the top (``make place-top THREADS=6``) on the
netlist of ``synth-top-10`` with wider logic channels in the bank field, a
back channel without rows and routability-driven global placement. It
follows the overflow of ``groute-top-5`` (80,413, 98% in the bank field)
and the detailed route of ``route-top-4``, which met unroutable nets at the
pin edge of the first bank column.

The partition's databases in the build are older than its stamps, so make
was run with ``-o`` on the partition abstract and the top netlist, which
stops it from placing the partition again.

Cause
-----

Every routing figure below comes from ``flow/scripts/top_congestion.tcl``.
It reads a placed database, reports the fill of each zone and the signal
nets that cross the middle of each macro column, and runs the flow's global
router with its layers and the M2 adjustment, three rounds against
overflow. The clock nets, which have no tree yet, route as signals. The
trials recorded here also marked the one 2,895-pin net (``spine_clk_core``)
special, meant to leave it out, but the router still listed it among its
large nets, so it was most likely routed too. That step has since been
taken out of the script. Its
congestion report goes through ``flow/scripts/top_congestion_map.py``,
which sums the overflow by zone and draws it.

The congestion report of ``groute-top-5``, read by zone, puts the
horizontal overflow over the four macro columns (6,995, 8,012, 6,367 and
5,969 units) and the vertical overflow in the two logic channels (6,603 and
5,237). It lies in a few bands of height: the west pair from y = 330 to 460
um and the east pair from y = 100 to 200 um and around 380 um.

On the placed database of ``place-top-24`` the trial router leaves an
overflow of 2,960, nearly all of it M6 and M4 over the second macro column
between y = 320 and 400 um. The rest of the 80,413 came with the
stages after placement (the tree and its routed clock nets, 6,754 hold
buffers and ten rounds instead of three), which were not measured one by
one.

The placement showed why. The 18 um logic channels held 5,882 and 4,910 um2
of cells in rows of 8,146 and 8,118 um2 (72% and 60%, the band rows
included). The dequeue took 1,319 um2 of the east channel, and every odd
bank put 605 to 807 of its cells in the back channel, behind the macros
whose pins face the east channel. Banks 4 and 6 put 739 and 164 cells in
the spine. A slot placed there takes its word across a macro column and
hands it back across the same column. The long-wire buffers of the place
stage then split the write words' nets further. The signal nets across the
middle of each column, numbered 0 to 3 from the west:

.. code-block:: text

   4_scan.odb (global placement)   2669, 2872, 2909, 726
   5_place.odb (after buffering)   2987, 4987, 4365, 738

Changes
-------

- The logic channels are 30 um instead of 18 um. Six banks with their write
  slots take about 3,700 um2 at placement and the east channel also holds
  most of the dequeue, about 1,900 um2, with the hold buffers still to
  come. The die grows from 363.42 to 383.40 um in width.
- The back channel is 4 um, the two macro halos, and has no rows, so that
  no bank logic is placed behind its macros. The floorplan fails when the
  back channel is narrower than two halos.
- The global placer runs with ``-routability_driven`` as in the partition.
  Its routability pass did not inflate any cell on this floorplan
  (``Final placement area: 31669.06 (+0.00%)``).

Results
-------

.. code-block:: text

   floorplan: die 383.40 x 570.00 um
   floorplan: channel rows west 14973.0 um2, back 181.4 um2, east 14973.0 um2
   place: cells 222369, cell area 36100.7 um2, macro area 113118.0 um2
   place: core 218319.5 um2, utilization 68.3%
   place: worst setup slack -24.9 ps, total negative slack -290.4 ps

The back channel's 181.4 um2 are the band rows under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-24
     - place-top-25
   * - west channel, cells in rows
     - 5,882 in 8,146 um2 (72.2%)
     - 8,833 in 14,973 um2 (59.0%)
   * - back channel, cells in rows
     - 1,457 in 2,429 um2 (60.0%)
     - none
   * - east channel, cells in rows
     - 4,910 in 8,118 um2 (60.5%)
     - 5,717 in 14,973 um2 (38.2%)
   * - nets across columns 0 to 3, placed
     - 2987, 4987, 4365, 738
     - 2691, 3606, 3427, 694
   * - trial overflow, total
     - 2,960
     - 41
   * - trial overflow, M6 / M4 / M2
     - 1,713 / 980 / 107
     - 25 / 6 / 2
   * - M6 demand
     - 745,728
     - 543,224
   * - trial runtime, memory
     - 7 min 50 s, 5.9 GB
     - 4 min 56 s, 5.6 GB
   * - setup at SS, worst / total
     - -20.2 ps / -156.0 ps
     - -24.9 ps / -290.4 ps

The remaining 41 units lie over the west edge of the second column and in
the west channel, between y = 303 and 400 um. The west channel now holds
1,869 um2 of ``u_ingress`` and 850 um2 of ``u_spill`` besides its banks,
and is 59% full with them.
The worst setup path is a FIFO read in port 0's ingress into its issue data
register. The run took 20 minutes from floorplan to placement at 4.9 GB.

The map script stops on a report line that it cannot parse (a copy of
the congestion report of ``groute-top-5`` with ``usage:eleven`` in one
line) and on an empty report, with a non-zero exit in both cases.

Not done
--------

- No tree, repair or routing stage ran on this placement. The write words
  still crossed the field once for every bank row, which ``place-top-26``
  addresses.
- The trial routes the clock nets as signals before the tree, without the
  hold buffers, and runs three rounds only, so it reads lower than the
  flow's global route after repair (see ``groute-top-6``).
