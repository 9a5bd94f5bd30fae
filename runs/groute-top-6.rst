Top global route on repair-top-10
=================================

Run ``groute-top-6`` took the database of ``repair-top-10`` (placement of
``place-top-26``) through global routing at 6 threads, with the stage's
settings of ``groute-top-5``: 45% of M2 taken out of the router's capacity,
clock nets on M5 and M6, and at most ten rounds against overflow, keeping
what is left.

Setup repair before routing
---------------------------

.. code-block:: text

   groute_start: default setup worst -110.2 ps, total -1945.4 ps; hold worst -120.2 ps, total -25933.3 ps
   [INFO RSZ-0051] Resized 140 instances: 44 up, 0 up match, 0 down, 96 VT
   groute_setup: default setup worst -79.1 ps, total -1032.5 ps; hold worst -115.9 ps, total -26179.3 ps

Overflow
--------

The router found 10,340 clock nets, ran all ten rounds and took 15 minutes
42 seconds (``groute-top-5``: 79 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1908255        520951           27.30%             1 /  0 /  1
   M3             4897477       2097982           42.84%             0 /  1 /  1
   M4             3742988        927097           24.77%             1 /  0 /  3
   M5             4101547       1471917           35.89%             1 /  6 / 335
   M6             4444715        639137           14.38%             6 /  0 / 294
   M7             5648783        687268           12.17%             0 /  1 /  1
   Total         24743765       6344352           25.64%             9 /  8 / 635

.. list-table::
   :header-rows: 1

   * - Layer
     - groute-top-5
     - groute-top-6
   * - M2
     - 5,669
     - 1
   * - M3
     - 6,500
     - 1
   * - M4
     - 27,055
     - 3
   * - M5
     - 6,634
     - 335
   * - M6
     - 30,877
     - 294
   * - M7
     - 3,678
     - 1
   * - total
     - 80,413
     - 635
   * - wirelength
     - not read
     - 4,132,244 um

The congestion report names 22 gcells with 26 units of overflow, 19 of
them over the second macro column. Most of its nets are the banks' own
and their buffers, with 23 write word and address nets. The 609 units of M5 and
M6 that the layer table adds are not placed by the report. M5 and M6 are
the only layers of the clock nets, so those nets are the likely share, but
this was not checked.

Timing with the routes' parasitics
----------------------------------

.. code-block:: text

   groute: default setup worst -128.4 ps, total -2592.3 ps; hold worst -119.6 ps, total -27613.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-5
     - groute-top-6
   * - setup at SS, worst / total
     - -665.3 ps / -259.5 ns
     - -128.4 ps / -2.6 ns
   * - hold at SS, worst / total
     - -653.5 ps / -347.1 ns
     - -119.6 ps / -27.6 ns
   * - cells and area, taps aside
     - 224,704, 39,241.9 um2
     - 229,933, 39,011.6 um2
   * - routing runtime
     - 79 min at 7.5 GB
     - 15 min 42 s
   * - ``clk_core`` setup skew (``report_clock_skew``)
     - 767.3 ps
     - 494.2 ps
   * - latest ``clk_core`` pin in that report
     - 1,338.5 ps (``u_dequeue``)
     - 772.3 ps (``u_cg_port1``)

Setup at SS by unit: the scan inputs of ``u_port0`` (-128.4 ps) and
``u_port3`` (-95.9 ps), the banks (33 endpoints, -60.5 ps, the write select
of ``g_bank[5]`` into its macros), ``u_ingress`` (50, -47.3 ps), ``u_port1``
(-46.9 ps), ``u_link`` (8, -46.7 ps), ``u_port2`` (-45.9 ps) and output
ports (22, -24.4 ps). The worst hold path is
a port's cell queue into the dequeue's slot register (-119.6 ps). The
stage took 24 minutes, and the chain of tree, repair and global route
1 hour 27 minutes at a peak of 7.3 GB.

Not done
--------

- The overflow is 635, not zero. Its 609 units on M5 and M6 were not
  located.
- Timing was not repaired with the routes' parasitics.
