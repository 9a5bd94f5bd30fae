The top to global route with the hold repair repeated
=====================================================

Run ``groute-top-14`` took the tree of ``groute-top-13`` (``6_cts.odb``,
the mended RTL on the partition's final views of ``route-port-13``)
through repair and global route again, at commit f512111, whose hold step
repeats ``repair_timing -hold`` while it gains (hold-probe-1). It ran with
``make groute-top THREADS=4`` in a build folder of its own, beside the
top's detailed route of ``route-top-9`` and a CI run.

.. code-block:: text

   repair_hold: round 1 added 15418 buffers, hold worst -117.0 ps
   repair_hold: round 2 added 9137 buffers, hold worst -94.4 ps
   repair_hold: round 3 added 2371 buffers, hold worst -49.3 ps
   repair_hold: round 4 added 80 buffers, hold worst -10.8 ps
   repair_hold: round 5 added 0 buffers, hold worst -10.8 ps
   repair: default setup worst -152.2 ps, total -4816.1 ps; hold worst -20.4 ps, total -61.6 ps
   groute: default setup worst -115.1 ps, total -2136.4 ps; hold worst -18.0 ps, total -52.0 ps
   Total         25065241       7229788           28.84%             0 /  0 /  0

The rounds count instances added to the database. The repair's own
message counts fewer (RSZ-0032: 5,231, 1,144, 613 and 16), and a count of
the masters in ``7_1_design.odb`` and ``7_2_hold.odb`` confirms the
instance figures: 27,006 BUFx2 more, nothing else changed. So the
single call of ``groute-top-13`` had already added 15,418 buffers, not
5,231, and hold-probe-1's counts of the later calls are the repair's own
lower figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-13 (one hold call)
     - groute-top-14 (repeated)
   * - hold at FF after repair
     - -117.0 ps
     - -10.8 ps (1 endpoint)
   * - hold buffers (instances)
     - 15,418
     - 27,006
   * - setup at SS before routing (repair check), TNS
     - -151.1 ps, -3,205.6 ps
     - -152.2 ps, -4,816.1 ps
   * - hold at SS before routing
     - -151.6 ps
     - -20.4 ps
   * - global route overflow, usage
     - 0, 28.71%
     - 0, 28.84%
   * - setup at SS after global route, TNS
     - -135.7 ps, -1,605.2 ps
     - -115.1 ps, -2,136.4 ps

The remaining FF miss is one ``u_ingress`` data input at -10.8 ps, where
a fifth call added nothing. The worst setup paths are still those into the
partitions' pins (u_port1 -115.1 ps, u_port3 -108.3 ps). This database was
not routed.
