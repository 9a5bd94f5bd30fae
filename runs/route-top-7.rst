Top flow run with the memories on the tracks
============================================

Run ``route-top-7`` took the top from its floorplan through the first
iterations of the detailed router with ``make route-top THREADS=8``, at
commit f396400, with the partition's routed abstract and timing views of
``route-port-7``. The floorplan put all 26 memories on the M4 and M5
tracks:

.. code-block:: text

   floorplan: 26 memories put on the tracks, 0 with pins still off them

The stages before routing ran with the settings of ``groute-top-6``. Their
results (``place-top-27`` and ``groute-top-7`` in runs.csv):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - SS setup -41.9 ps, TNS -386.2 ps, 225,860 cells, utilization 68.2%
   * - tree
     - 546 delay buffers
   * - repair
     - 15,231 hold buffers, FF hold endpoints 7,079 to 1,385 (worst
       -105.5 ps); SS check setup -150.3 ps, TNS -9,253.0 ps
   * - global route
     - overflow 571 (M5 398, M6 172, M4 1), setup -133.9 ps at SS

The detailed router finished its first iteration with no DRT-0255 and no
DRT-0419 anywhere on the top. Pin access took 40 minutes and track
assignment 7. The first iteration took 1 h 51 min at a peak of 23.7 GB and
left 367,196 violations:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0  13407      0   7358      0   1363      0    847      0
   EOL                  0      0   7220      0  13319      0   6655      0   3011      0    587      0    269
   Metal Spacing     1330      0   6441      0  19454      0   5784      0   2959      0    687      0    305
   Short                0      2  18897   3380  46993   1278  19565   1028  14588    312   2813    216   1158
   eolKeepOut           0      0  37956      0  41092      0  43458      0  17595      0   3520      0    879

``route_end_iteration`` of 1 lets the router run a second iteration, which
started at 367,186 violations. It was stopped with the session, before it
wrote a database.

The first iteration of the partition leaves about 20,500 violations on
36,900 cells. The top's 367,196 on 225,860 cells are three times as many
per cell, with most on M2 to M4. Where they lie was not read, since the
router's report is written only at its end.

Not done
--------

- No ``9_route.odb``, antenna check, final database, GDS or whole sign-off
  run of the top.
- The new clock trunk (``cts-top-24``) and the partition's new trees
  (``cts-port-10``) are not in this run.
