The top on 40 um bank channels to global route
==============================================

Run ``place-top-34`` took the top from floorplan to placement and run
``groute-top-16`` on to global route, at commit 30e846f, on the
partition's final views of ``route-port-13``, with ``make place-top`` and
``make groute-top``, both at ``THREADS=12``. Synthesis was current and not
run again. Floorplan to global route took 1 h 1 min.

Cause
-----

Two things crowded ``groute-top-15``. The global placer had put 4,974
cells of ``u_estimator`` in the 6 um west strip, whose wires to the rest
of the estimator then crossed the strip's east edge and the partition
channels: 132 of its 2,547 gcells over capacity lay at x 0 to 10 um. And
after hold repair the four middle bands (71.25 um each) of the bank
pairs held cells over 56 to 78% of their rows, and the spine's 59 to 64%,
where
route-top-9's markers lay (a marker map of its report: 42,495 of the
54,422 markers listed in the bank field and 10,764 in the spine, most on
M3 and M4, in the middle of the die's height). The partition routes clean
at 56%.

Fix
---

The west strip is a hard placement blockage for the global placement
alone, with the 2,168 cells already placed there (port buffers, taps)
held FIRM through it. The bank channels are 40 um instead of 30 and the
spine is sized at 52% instead of 58%, so the die grows from 383.40 to
413.10 um in width. The clk_core trunk's field and fall nodes keep their
places against the bank field.

.. code-block:: text

   floorplan: die 413.10 x 570.00 um
   floorplan: channel rows west 20633.8 um2, back 181.4 um2, east 20662.1 um2
   floorplan: spine 16815.7 um2 of cells in  35574.5 um2, 47.3%
   scan: 1 placement keep-outs, 2168 placed cells held inside them
   place: cells 238824, cell area 37851.8 um2, macro area 113118.0 um2
   place: worst setup slack -88.1 ps, total negative slack -1074.0 ps
   repair_hold: round 4 added 59 buffers, hold worst 10.0 ps
   repair: default setup worst -278.9 ps, total -8120.5 ps; hold worst -7.6 ps, total -7.6 ps
   groute: default setup worst -177.3 ps, total -2564.4 ps; hold worst -26.3 ps, total -29.8 ps
   Total         27950187       6754420           24.17%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-15 (30 um channels)
     - groute-top-16 (40 um channels)
   * - estimator cells in the west strip, after global route
     - 4,990
     - 0
   * - global route overflow, usage
     - 2,547, 30.50%
     - 0, 24.17%
   * - M3 usage
     - 51.96%
     - 44.79%
   * - hold buffers, FF hold after repair
     - 25,897, +5.5 ps
     - 17,965, +4.8 ps
   * - setup at SS, repair check
     - -240.2 ps
     - -278.9 ps
   * - setup at SS after global route
     - -140.3 ps
     - -177.3 ps
   * - hold at SS after global route
     - -169.9 ps
     - -26.3 ps
   * - middle bands of the west bank pair, rows filled
     - 68 to 77%
     - 57 to 74%
   * - middle bands of the east bank pair, rows filled
     - 56 to 78%
     - 44 to 66%
   * - middle bands of the spine, rows filled
     - 59 to 64%
     - 59 to 62%

The west channel gained the spill unit (8,767 cells) as well as its
width, so its middle bands are still over 70% full. The estimator now
lies in the spine (17,884 cells) and the bands.

Setup is not met. The worst paths are the scan inputs of ``u_port0`` to
``u_port3`` (-177.3 ps), which run from their pins on the north edge down
to the southern partitions in one clk_core cycle less the test pins'
budget, with one wire buffer of 334 ps on the way, and the clock
generator's reset to ``u_cg_north`` (-101.8 to -118.5 ps), which the
place stage buffered towards the north band before the tree stage moved
the group to the centre of its registers at (190.8, 275.6) um, so that
the buffered wire runs north and back. Neither was mended here. The
database went on to detailed routing as ``route-top-11``.

.. image:: ../doc/images/quillwort_bm_groute_16.png
   :width: 400

*groute-top-16, drawn by ``make image-top`` with ``IMAGE_DB`` set to
``8_groute.odb``.*
