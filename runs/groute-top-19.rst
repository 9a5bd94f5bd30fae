The top through global route on the shared spill lanes
======================================================

Run ``groute-top-19`` takes ``place-top-39`` (RTL of d758d9e) through the
tree, repair and global route stages of the committed flow at 3 threads,
with the partition read from ``make early-views-port``: its placed
abstract and timing views from the partition's global route, since the
partition's routed views were still being rebuilt in the same session.
Its figures are therefore estimates for the partition's side. No detailed
route was started.

.. code-block:: text

   cts: default setup worst -575.9 ps, total -57733.5 ps; hold worst -174.6 ps, total -97529.3 ps
   repair_hold: round 1 added 14758 buffers, hold worst -126.5 ps
   repair_hold: round 4 added 124 buffers, hold worst 10.0 ps
   groute_setup: default setup worst -4.8 ps, total -34.6 ps; hold worst -3.8 ps, total -4.0 ps
   groute: default setup worst -62.6 ps, total -742.8 ps; hold worst -13.1 ps, total -14.2 ps
   groute: setup u_cg_fwd              1 endpoints, worst   -62.6 ps
   groute: setup port                  9 endpoints, worst   -29.6 ps
   groute: setup u_ingress            63 endpoints, worst   -25.0 ps
   Total         28037161       6511259           23.22%             0 /  0 /  0

Global route ends with no overflow. The worst setup path after it is the
clock generator's reset into the forwarded clocks' group
(``u_clock_gen/rst_gen_n`` to ``u_cg_fwd/rst_qtr_n``), the kind of path
that ``groute-top-18`` also ended on, and the spill lane logic does not
appear among the worst. Hold repair added 23,101 buffers in four rounds.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - groute-top-18 (RTL before the lane mend, routed partition views)
     - groute-top-19 (d758d9e, early partition views)
   * - setup after global route
     - -39.7 ps
     - -62.6 ps
   * - hold after global route
     - -10.7 ps
     - -13.1 ps
   * - overflow
     - 0
     - 0

.. image:: ../doc/images/quillwort_bm_groute_19.png
   :width: 400

Not done: the tree and later stages on the partition's routed views,
detailed routing, and any sign-off check on this layout.
