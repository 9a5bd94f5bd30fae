Partition routing on the wider outline
======================================

Run ``route-port-2`` took the partition from the floorplan towards the
routed views on the outline of 175.50 x 56.16 um, with 8 threads: ``make
build/flow/qbm_port/8_groute.odb``, and then the detailed route with
``make -o build/flow/qbm_port/8_groute.odb build/flow/qbm_port/9_route.odb``,
since the router's bound had changed in the settings, which every stage
reads. A later rebuild of the stages through global route from the same
files gave the same figures to the last digit. It changed four things against
``route-port-1``, each aimed at the router's markers or the sign-off misses
of ``signoff-port-1``:

- The outline is sized with the growth measured on ``route-port-1`` (18%
  from the scan netlist to the routed cells) instead of 10%.
- The placer works to a density of 53% instead of 58%, and the cells of
  ``u_admission`` get one site of padding on each side when they are
  legalized.
- The ``clk_core`` delay buffers stand 1.08 um apart down a column instead
  of beside the pin.
- The tree's non-default rule is taken off every gated branch of at most 64
  registers (the 256 nets of ``u_admission``) in the cts stage.

The detailed router was killed in its third iteration, so the run has no
routed database, no timing after extraction and no sign-off run.

Placement
---------

.. code-block:: text

   floorplan: outline 175.50 x 56.16 um, 206 rows at 58% (planned width 130.00 um, +45.50 um)
   place: cells 33318, cell area 4917.8 um2, macro area 0.0 um2
   place: core 9761.3 um2, utilization 50.4%
   place: worst setup slack 10.4 ps, total negative slack 0.0 ps

The placement was judged by the pins per um2 of die in 10 x 10 um bins. At
58% on the wider outline, the placer packed the cells to about 58% and left
the corners of the west edge almost empty, and ``u_admission`` stayed as
crowded as before. The global placer ignores the padding, which only
separates the cells at legalization. At 53% the cells cover the outline:

.. list-table::
   :header-rows: 1

   * - Placement
     - Outline (um)
     - Densest bin over ``u_admission`` (pins/um2)
     - ``u_admission`` cells abutting a neighbour
   * - ``place-port-2`` flow, rebuilt here
     - 163.62
     - 15.9
     - not counted
   * - density 58%, no padding
     - 175.50
     - 16.2
     - 4,520 of 15,849
   * - density 58%, padding
     - 175.50
     - 16.2
     - 0
   * - ``route-port-2``: density 53%, padding
     - 175.50
     - 14.4
     - 0

Tree, repair and global route
-----------------------------

.. code-block:: text

   cts: 9 delay buffers on clk_core, clk_half mean arrival -9.2 ps from clk_core's
   cts: non-default rule taken off 256 nets of gated branches
   repair: SS setup worst 3.3 ps, total 0.0 ps; hold worst 8.5 ps, total 0.0 ps
   repair: FF setup worst 134.7 ps, total 0.0 ps; hold worst 6.1 ps, total 0.0 ps
   [INFO RSZ-0032] Inserted 4915 hold buffers.
   M2              157307        104647           66.52%             0 /  0 /  0
   M4              354456        223307           63.00%             0 /  0 /  0
   Total          1318997        547050           41.47%             0 /  0 /  0
   groute: SS setup worst 1.4 ps, total 0.0 ps; hold worst 12.6 ps, total 0.0 ps
   groute: FF setup worst 145.9 ps, total 0.0 ps; hold worst 9.8 ps, total 0.0 ps

Global routing ended with no overflow after extra iterations, with 390,390
um of wire. The worst setup paths at SS are still ``rst_core_n`` and
``adm_queue`` to the enables of the clock gates in ``u_admission`` (+1.4 ps
to +5.5 ps): the gate is clocked about 100 ps before its registers and needs
70 ps of setup, and the reset crosses the whole width from the east pin.
The wider outline moves ``u_admission`` further from that pin.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19389.
   [INFO DRT-0199]   Number of violations = 5702.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0    360     23    291      8    442      1      6
   eolKeepOut           0   1221      0    491      0    953      0     27
       Completing 80% with 5061 violations.
       elapsed time = 00:18:02, memory = 14129.09 (MB).
   make: *** [flow/flow.mk:151: build/flow/qbm_port/9_route.odb] Error 137

.. list-table::
   :header-rows: 1

   * - Markers
     - ``route-port-1``
     - ``route-port-2``
   * - after iteration 0
     - 24,622
     - 19,389
   * - after iteration 1
     - 10,050
     - 5,702
   * - after iteration 2
     - 8,722
     - not reached (5,061 at 80%)

Iterations 0 and 1 took 18 and 25 minutes, with a peak of 15.1 GB. In
iteration 2 the router was killed by signal 9 with 14.1 GB in use, and
no database was written. Other jobs held about 26 GB of the machine's 47
GB a few minutes later. End-of-line keep-out on M2 and M4 is still the
largest kind of marker.

Hold buffers
------------

The 4,915 hold buffers of the repair stage are 12% of the cells and add
pins where the router is short of them. Before repair, at FF with
placement parasitics, about 1,900 scan inputs and 240 data pins of
``u_rx`` had negative hold slack, the worst at -24.3 ps. Of the chains'
7,839 steps, 3,771 change from the flops of one clock gate to those of
another. A step between two leaves of the tree meets the 5% early and late
derates on the unshared part of the clock path, on top of the skew
between the leaves. On one reported path the flop's clock-to-output time
at FF was 28.7 ps, against 8 ps of uncertainty and 5.4 ps of hold time, so
about 15 ps of derate and skew make a miss.

Three orders of the chains were tried on the tree of this run, each
restitching every chain after the tree was built, and none is kept yet:

.. list-table::
   :header-rows: 1

   * - Order of the chains
     - Scan inputs below 0 / 10 ps at FF
     - Hold buffers
     - Scan nets, half-perimeter (um)
   * - scan stage, groups by gate in 4 um columns (``route-port-2``)
     - about 1,900 / not counted
     - 4,915
     - 32,256
   * - gates in each column by mean arrival, latest first
     - 1,751 / 3,452
     - 4,676
     - not measured
   * - leaf by leaf, at the mean of each leaf's places (``cts-port-3``)
     - 204 / 664
     - 1,229
     - 83,938
   * - leaf by leaf along the scan stage's path (``cts-port-4``)
     - 307 / 1,041
     - 1,661
     - 52,140

Ordering by arrival alone changes little, since a step to a leaf clocked a
few ps earlier still misses. The hold misses follow the changes of leaf,
and the chains change leaf at about 1,450 of their 7,839 steps once each chain
visits each of its leaves once (the tree has 1,150 leaf nets, with a median
of 7 flops over 18 um of half-perimeter). Visiting the leaves at the mean
of their places lengthens the scan nets by 52 mm, and global route on it
did not clear its overflow in 50 extra iterations, dropped a clock net's
rule (GRT-0273), started again and was stopped after 9 more. Taking the
leaves along the serpentine path of the scan stage keeps most of the saving
for 20 mm of scan wire, but global route still failed on it:

.. code-block:: text

   M2              157439        114115           72.48%             1 /  0 / 10
   M4              354456        240256           67.78%             1 /  0 / 41
   Total          1319129        605546           45.90%             2 /  0 / 51
   [INFO GRT-0018] Total wirelength: 428747 um
   [ERROR GRT-0116] Global routing finished with congestion.

Against ``route-port-2`` (41.47% and 390,390 um with no overflow), the
horizontal layers took the added scan wire and 38 mm more in all. A chain
order that cuts the changes of leaf must therefore keep the scan stage's
wire, for example by ordering only within each column and leaving the
chains where they cross a leaf boundary, or the leaves must be made to
follow the chains (sink clusters taken along each band). Neither was tried.

Static drop
-----------

``signoff`` was not run. An ``analyze_power_grid`` estimate on the global
routed database, with every M5 strap as a source, a typical corner and an
input activity of 0.005, put the worst VDD drop at 0.59% on one rail at y =
27.0 um among the ``clk_core`` flops of ``u_gearbox`` and ``u_out`` (x = 113
to 119 um). The ``clk_core`` delay buffers were not among the worst nodes.
The estimate uses made-up activity and counts 8.6 mW against the 2.9 mW of
the workload in ``signoff-port-1``, so it shows only where the drop gathers.

Not checked
-----------

Routed and extracted timing, hold at FF after routing, the post-route ECO
stage (its changes in this run were not exercised), antenna, fill, the
final views and GDS, the routed utilization, and every check of
``signoff``.
