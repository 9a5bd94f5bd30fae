Top at density 0.50 with the new trunk, through global route
============================================================

Run ``groute-top-8`` took the top from its floorplan to global route with
the committed trunk (``cts-top-24``: clock nets on M6 and M7, a shorter
trunk, partition gates straight on their columns), the placement settings
of ``place-top-29`` (density 0.50, 5% overflow) and the partition's views of
``route-port-9``, whose abstract equals ``route-port-8``'s line for line.
The commands were ``make place-top THREADS=4`` and ``make groute-top
THREADS=6 PORT_VIEWS=<route-port-9 views>``, at commit 13d1d7c for the
stages up to repair and 520ad85 for global route (no change to the top's
stages between them), beside both sign-off runs. The first global route
was stopped for memory by the run's own watch at 16:30 and run again from
the repaired database.

Tree
----

``make clock-report-top`` on the tree stage's database (placement
parasitics, SS):

.. code-block:: text

   clk_core      47663    521.2    663.4    795.4    274.2
   clk_half         80    658.2    667.4    679.8     21.6
   clk_qtr        3372    549.8    676.2    781.6    231.8
   partitions: clk_core pins of 8 partitions from 304.5 to 321.5 ps, spread 17.0
   family: 51115 top registers mean 664.3, max 795.4 ps; with 16 partition clock pins (+ 359.0) max 795.4 ps
   related: largest skew on the worst paths among clk_core, clk_half, clk_qtr 118.1 ps

On ``place-top-26``'s placement the same trunk reached 756.6 ps and 89.5 ps
of related skew (``cts-top-24``). At density 0.50 the placer spread the
estimator's registers further: the tree stage puts ``u_cg_north`` at the
centre of its 3,584 registers, which was (208.2, 292.4) um in the spine on
``place-top-27`` and is now (118.8, 267.0) um, within the x range of the
partition stack, so many of them sit in the channels between partitions.
The balance step expected clk_qtr registers of ``u_estimator`` at up to
865 ps. Neither placement keeps the estimator in the north band that the
floorplan plans for it; a region for it, or for the units of both bands,
is the next thing to try.

Repair and global route
-----------------------

.. code-block:: text

   cts: 511 delay buffers added
   [INFO RSZ-0032] Inserted 11764 hold buffers.
   repair_hold: 1631 hold endpoints read (at most 25000)
   repair: default setup worst -276.7 ps, total -5879.5 ps; hold worst -160.9 ps, total -17123.6 ps
   Total         24736458       7234956           29.25%             0 /  0 /  0
   groute: default setup worst -132.9 ps, total -5467.1 ps; hold worst -157.7 ps, total -27700.5 ps

The global route ends with no overflow (``groute-top-7``: 571), and with
11,764 hold buffers against 15,231. The worst setup with the routes'
parasitics is the partitions' scan inputs of ``u_port0`` (-132.9 ps), then
``g_bank`` (-79.1 ps) and ``u_ingress`` (-76.0 ps); the estimator's gate
enables, at -282.0 ps on the estimate before routing, are not among them.
The hold figure is the SS session's.

Not done: no detailed route of this database, and no zone-and-band table
of its utilization.
