The top on the mended RTL, to global route
==========================================

The spill path and the APB handshakes changed the top's RTL (design review,
M6 and M7). These runs took the new RTL through synthesis, placement, the
tree, repair and global route with the committed settings, at 4 threads,
on early partition views (``make early-views-port`` on the partition's
global route of ``route-port-12``), beside the partition's ECO rounds. The
partition's RTL did not change. The figures rest on the early views and are
estimates, as were those of ``groute-top-9``, the baseline on the RTL of
c7f56df.

``synth-top-11`` counts 180,874 cells, against 170,900 at ``synth-top-10``:
``u_ingress`` 67,279 (the spill word set aside in each port and the top's
cut counters are new there) and ``u_spill`` 12,025 (a third half buffer a
lane). The per-unit counts of ``synth-top-10`` were not kept, so the
growth is not split by unit here.

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-9 (RTL of c7f56df)
     - groute-top-12 (current RTL)
   * - placed cells, cell area
     - 228,816, 36,555.6 um2
     - 239,024, 38,005.3 um2
   * - placement: worst setup, TNS at SS
     - -53.1 ps, -2,708.3 ps
     - -48.2 ps, -4,420.9 ps
   * - hold buffers
     - 7,638
     - 8,108
   * - balance step: latest expected group
     - 865.4 ps (north clk_qtr)
     - 918.5 ps (south_qtr_2)
   * - setup at SS before routing (repair check)
     - -276.7 ps
     - -382.8 ps
   * - global route overflow
     - 0
     - 0
   * - setup at SS after global route, TNS
     - -164.1 ps, -4,066.9 ps
     - -160.2 ps, -3,168.8 ps

.. code-block:: text

   groute: default setup worst -160.2 ps, total -3168.8 ps; hold worst -151.1 ps, total -25767.0 ps
   groute: setup u_port0               4 endpoints, worst  -151.6 ps
   groute: setup u_port1               3 endpoints, worst  -160.2 ps
   groute: setup u_estimator         122 endpoints, worst   -33.2 ps

Placement's setup is close to the 5% goal (-48.2 ps against -44.4 ps), and
global route has no overflow, as on the old RTL. The worst paths after
global route are again those into the partitions' pins. The balance step
now expects the south band's clk_qtr group at up to 918.5 ps; why was not
read. The top was not routed on this RTL.

.. image:: ../doc/images/quillwort_bm_groute.png
   :width: 400

*groute-top-12's database, drawn by ``make image-top`` (KLayout from a DEF
with the partition's placed abstract).*
