The repaired top in the detailed router, stopped by the kernel
=============================================================

Run ``route-top-10`` took the global route of ``groute-top-15`` (commit
ec9cec8) into the detailed router with ``make final-top THREADS=8`` and the
committed settings (two iterations). Pin access took 20.1 min and the first
iteration 60.1 min, at a peak of 26.2 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 264562.     (after the first iteration)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  12949   2280  36730    707  10583    559  11125    152   1842    198   2390
   eolKeepOut           0  29391      0  29951      0  22796      0  10800      0   2931      0    705
   Metal Spacing     1271   4491      0  17334      0   4247      0   1961      0    445      0    222
   Out of memory: Killed process 26434 (openroad.bin) total-vm:27676900kB, anon-rss:26948244kB

The second iteration ran 55 min and was then killed by the kernel's
out-of-memory handler at 27.0 GB resident, while a CI dry run compiled
the bench and the mutant runs beside it on the 47 GB machine. No routed
database, GDS or final timing came from it. The router was not started
again in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-9 (groute-top-13)
     - route-top-10 (groute-top-15)
   * - global route overflow
     - 0
     - 2,547
   * - violations after the first iteration
     - 248,366
     - 264,562
   * - M3 shorts after the first iteration
     - (not kept)
     - 36,730
   * - first iteration
     - 40.6 min
     - 60.1 min

The first iteration leaves 6.5% more violations than on route-top-9, M3
again first. The router needs the machine to itself: its 26 to 27 GB and a
CI run do not fit together.
