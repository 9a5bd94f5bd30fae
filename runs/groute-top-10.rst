Keeping the band units in their bands
=====================================

The plan puts the APB and the delay estimator in the north band and the
spill gearbox in the south band (doc/specification.rst, floorplan). At
density 0.50 the global placer spread them over the die, and the tree's
balance step then expected clk_qtr registers of the estimator at up to
865 ps (``groute-top-8``). These runs tried to hold the band units in
their bands and judged each at global route. All ran on a new machine with
an empty build folder, at 4 threads each, beside the partition's rebuild
(``route-port-10``) and its sign-off run.

Views
-----

The top's tree and routing stages need the partition's timing views, which
``route-port-10`` had not yet written. These runs used early views:
``make early-views-port``, new here, writes the placed abstract and a
timing view for each corner, one session a corner, from the partition's
global-route database with placement parasitics
(``flow/scripts/early_views.tcl``). The abstract is byte for byte the one
that the final stage writes (checked against ``route-port-10``'s). The top's
figures on these views are estimates; the baseline below was run on the
same views, so the comparison holds.

Runs
----

``place-top-30``, the baseline: the committed settings (density 0.50, 5%
overflow, no fence), ``make place-top THREADS=4``. Its placement figures
equal ``place-top-29``'s: worst setup -53.1 ps, 36,555.6 um2 of cells, the
channels' worst band 69.8% (west) and 67.1% (east). Where the band units
went:

.. code-block:: text

   units: u_estimator       21555 cells,  50.7% in a band,  54.6% west of the spine, centre (134.3, 329.6)
   units: u_apb              6707 cells,  63.2% in a band,  29.5% west of the spine, centre (188.6, 544.6)
   units: u_spill            7211 cells,  17.5% in a band,   0.0% west of the spine, centre (268.8, 315.1)

Half the estimator's cells lay in the bands, 700 um2 of them in the north
band and 924 um2 in the south one, and the rest in the west strip and the
spine; the spill gearbox lay mostly in the bank field's west channel
(964 um2).

``groute-top-9`` took ``place-top-30`` through the tree, repair and global
route (``make groute-top THREADS=4`` on the early views).

The global placer's own regions did not serve. A region on a group of cells
keeps them in and every other cell out, as a trial on the partition showed,
but at the top each region's free area came out negative (``GPL-0302``,
uniform density -0.03: the placer takes every fixed cell and macro of the
die off the region's area) and the placer diverged (``GPL-0307``). Two
other ways failed the same way: holding the band cells spread over their
bands while the rest was placed stalled at 7% overflow with a rising
penalty, and placing the band cells again with the rest held and the core
outside the bands blocked stopped on ``GPL-0305`` (utilization -97%).

What runs now is ``flow/scripts/band_fence.tcl``, after the level's global
placement: the units named in ``place_fences`` are sorted by the x that the
placer gave them and dealt to their band's rows in turn, each at its x or
after the row's previous cell and clear of fixed cells; they are then held
while the global placer runs again for every other cell, which converged at
5% overflow.

``place-top-31`` fenced the north units (``u_estimator``, ``u_apb``,
``u_cg_north``) and the south units (``u_spill``, ``u_cg_south``);
``groute-top-10`` took it to global route. ``place-top-32`` fenced the
south units alone; ``groute-top-11`` took it to global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-9 (no fence)
     - groute-top-10 (north and south)
     - groute-top-11 (south)
   * - placement: worst setup, TNS
     - -53.1 ps, -2,708.3 ps
     - -104.8 ps, -6,393.7 ps
     - -167.3 ps, -8,567.0 ps
   * - worst band after placement: spine, west, east channel
     - 56.5, 69.8, 67.1%
     - 61.0, 64.0, 66.4%
     - 55.2, 66.5, 67.7%
   * - balance step: latest clk_qtr group of the north band
     - 865.4 ps
     - 772.1 ps
     - 687.0 ps
   * - hold buffers
     - 7,638
     - 12,772
     - 14,328
   * - setup at SS before routing (repair check)
     - -276.7 ps
     - -158.6 ps
     - -189.4 ps
   * - global route overflow
     - 0
     - 378,270 (max 63 H, 68 V)
     - 14,913 (max 26 H, 24 V)
   * - setup at SS after global route
     - -164.1 ps
     - -3,467.1 ps
     - -813.6 ps
   * - clock report on the global route's database: clk_core max, clk_qtr max, related skew
     - 795.8, 781.8, 169.0 ps
     - 806.0, 765.4, 134.3 ps
     - 772.9, 717.2, 136.3 ps

The north fence overflows global route. The router's congestion report
places the overflow in the north band (y 525 to 570 um, across the die's
width), on the nets of ``u_estimator`` and ``u_apb``: 28,280 cells in a
band 25 um high and 383 um wide, dealt to rows by x alone, so that each
net runs the band's height and its cells lie as far apart in x as the first
placement left them. Wire demand rose from 7.24 to 8.75 million tracks.
The fence brought the north band's latest clk_qtr group from 865 to
772 ps, but clk_core's latest register stayed at about 800 ps; and the
spill done signals (``u_spill/sdone_port`` into
``u_estimator/finished_spill``, clk_core) then cross the die from band to
band, -104.8 ps at placement and 148 failing endpoints in the estimator at
the repair check.

The south fence alone gave the best clock figures of the three: the
estimator, left free, no longer reached down to the south band, the north
band's clk_qtr groups ended within 661 to 687 ps at the balance step, and
clk_qtr's latest register read 717.2 ps against 781.8. But its overflow,
all in the south band between x 250 and 325 um on the spill gearbox's
nets, shows the fill's weakness: each cell keeps the x of the first
placement, which had put the gearbox in the west channel above, so 7,229
cells packed under the west bank pair instead of along the 140 um of
``spill_*`` pins. The detours then cost 863 spill and 381 link endpoints
their setup.

Both fences raised the hold buffers from 7,638 to 12,772 and 14,328; why
was not read.

Decision
--------

The committed settings fence no unit (``place_fences`` is empty), so the
top places as in ``place-top-30``; ``band_fence.tcl`` and ``make
early-views-port`` stay in the flow. The next try spreads the fenced cells
along their band (the spill gearbox over its pins' span) rather than at
their first x, and gives the estimator a taller region than the 25 um band,
which the plan's floorplan would have to change for. No run here reached
detailed routing, and none used the partition's final views; the clock
insertion limit of 715 ps is missed in all three.
