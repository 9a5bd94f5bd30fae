Top placement at a lower density
================================

Why the top's router left so many markers
-----------------------------------------

``route-top-7`` ended its first detailed-route iteration with 367,196
markers, about three times the partition's count per cell. The top's
congestion script (``flow/scripts/top_congestion.tcl``, with
``CONGESTION_ROUTE=0``) now also prints each zone's utilization by band of
one partition's height (71.25 um) from the south edge. On ``place-top-27``,
the placement behind ``route-top-7``, it reads:

.. code-block:: text

   congestion: band spine         57.3  63.6  67.9  71.9  71.6  69.7  67.8  55.8
   congestion: band west_channel   4.4  64.1  74.0  80.2  82.0  75.9  65.6   4.4
   congestion: band east_channel   7.6  11.6  52.1  79.8  76.7  68.5   6.9   1.6

The same count on ``groute-top-7`` (the tree, 15,231 hold buffers and
repair later) gave 87.6 to 91.9% in the middle bands of both channels and
up to 80.5% in the spine, with the outer bands of the channels under 8%.
The channels are full beside the banks and nearly empty away from them, as
a whole the spine holds 66% and the channels 57% and 39%.

The global placer stops at 10% overflow by default, so the cells that
still overlap at its end pile up where they want to be, and legalization
puts them in the nearest free rows. On ``place-top-27`` it ended at the
target of 0.66 in every bin of the channels' middle bands; placement then
added 20 points there, most of it buffers on the long nets from the spine
(``other`` in the unit table) and the ingress and spill cells beside the
banks.

Two placements
--------------

Both runs started from the power grid of ``place-top-27`` (commit 6eb41da
with the settings changed in the working tree), ran the scan stage (with
the global placer) and the place stage at 3 threads, and read the result
with the congestion script:

.. list-table::
   :header-rows: 1

   * - Run
     - density, overflow
     - worst band after placement: spine, west, east
     - setup at SS, TNS
     - cell area
   * - place-top-27
     - 0.66, 0.10
     - 71.9, 82.0, 79.8
     - -41.9 ps, -386.2 ps
     - 35,876.0 um2
   * - place-top-28
     - 0.55, 0.05
     - 61.4, 74.3, 71.1
     - -62.5 ps, -2,625.1 ps
     - 36,182.7 um2
   * - place-top-29
     - 0.50, 0.05
     - 56.5, 69.8, 67.1
     - -53.1 ps, -2,708.6 ps
     - 36,555.6 um2

At 0.50 the global placer left 43.5 to 49.7% in every band of the spine and
the west channel, and placement then added up to 20 points in the west
channel's bands 1 and 3. The placement stage repairs only the worst endpoint
at each step, so its total negative slack is no measure of what repair
after the tree reaches; the worst slack moved by 11 ps.

The top's settings now take 0.50 and 5% overflow. Neither placement was
taken further: the next top run starts from the floorplan with the new
trunk and the partition's new views. Whether the router then converges is
not known yet.
