The top on the mended RTL, global route on the partition's final views
======================================================================

Run ``groute-top-13`` took the placement of ``place-top-33`` (synth-top-11,
the mended RTL) through the tree, repair and global route again, now on the
partition's final abstract and timing views of ``route-port-13`` in place
of the early views of ``groute-top-12``. It ran at commit 2f9a4cc with
``make groute-top THREADS=8``, beside the partition's whole sign-off run,
after the stages to placement had been taken from ``place-top-33`` with
equal stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-12 (early views)
     - groute-top-13 (final views)
   * - balance step: latest expected group
     - 918.5 ps (south_qtr_2)
     - 918.5 ps (south_qtr_2)
   * - hold buffers, by the repair's count (RSZ-0032)
     - 8,108
     - 5,231 (15,418 instances, groute-top-14)
   * - hold at FF after repair
     - -117.0 ps
     - -117.0 ps
   * - setup at SS before routing (repair check)
     - -382.8 ps
     - -151.1 ps
   * - global route overflow
     - 0
     - 0
   * - setup at SS after global route, TNS
     - -160.2 ps, -3,168.8 ps
     - -135.7 ps, -1,605.2 ps

.. code-block:: text

   repair_hold: default setup worst 118.9 ps, total 0.0 ps; hold worst -117.0 ps, total -64641.2 ps
   repair: default setup worst -151.1 ps, total -3205.6 ps; hold worst -151.6 ps, total -17324.0 ps
   groute: default setup worst -135.7 ps, total -1605.2 ps; hold worst -150.9 ps, total -18979.1 ps
   groute: setup u_port1               3 endpoints, worst  -135.7 ps
   groute: setup u_cg_fwd              1 endpoints, worst  -100.6 ps
   Total         25065241       7196001           28.71%             0 /  0 /  0

Setup is 24.5 ps better than on the early views, and the worst paths are
still those into the partitions' pins. Hold repair at FF stops where it
stopped on the early views. Its worst endpoints are scan inputs of the
spill unit's registers fed from the ingress ports (908 at up to
-117.0 ps) and clk_core data into clk_qtr registers (596 at up to
-102.7 ps). In the worst path the launching register of ``u_ingress``
sees its clock at 339.6 ps at FF and the capturing register of
``u_spill`` at 512.4 ps, so one clock has 173 ps of skew between the
two units. The repair put a single BUFx2 on each such path and ended
with RSZ-0064 after one pass, below its bound of 8% of the instances:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -131.820 | -163997.672 | u_spill/fill_data[573]$_DFFE_PP_/SI
       final |       0 |    5231 |            0 |    +0.7% | -116.990 | -65657.211 | u_spill/fill_data[573]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The skew comes from the south band's clk_core and clk_qtr trees, whose
registers the placement spreads beyond the band (README, open items), and
which the balance step can only delay further. Why the repair gives up
after one buffer a path was not found in this run. The database went on to
detailed routing as it stands (``route-top-9``).
