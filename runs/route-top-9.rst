The mended top routed to GDS
============================

Run ``route-top-9`` took the global route of ``groute-top-13`` (the mended
RTL on the partition's final views of ``route-port-13``) through the
detailed router, the antenna check, fill, the final stage at SS and FF, and
the GDS, with ``make final-top THREADS=8`` at commit 2f9a4cc and the
committed settings: the router stops after its second iteration. It ran
beside the partition's sign-off run and a CI run. The hold repair of this
database is the single call of ``groute-top-13``, before the flow repeated
it (hold-probe-1).

Router
------

Pin access took 10.6 min, the first iteration 40.6 min and the second
46.5 min, at a peak of 25.9 GB, 1 h 27 min in all.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 248366.     (after the first iteration)
   [INFO DRT-0199]   Number of violations = 156962.     (after the second)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   6272      0   3019      0    415      0    590      0
   EOL                  0   2707      0   7308      0   2755      0   1695      0    149      0    209
   Metal Spacing      512   2240      0  13306      0   2207      0   1629      0    152      0    210
   Short                0   6249   1305  23367    416   7128    333   6198     49    496     83    470
   eolKeepOut           0  13308      0  22113      0  17193      0   9056      0    948      0    639

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-8 (RTL of c7f56df, groute-top-7 with overflow 571)
     - route-top-9 (current RTL, groute-top-13 with no overflow)
   * - router iterations
     - 1
     - 2
   * - violations after the first iteration
     - 367,196
     - 248,366
   * - violations left
     - 367,196
     - 156,962
   * - setup at SS, final
     - -267.4 ps, TNS -91,567.9 ps
     - -223.7 ps, TNS -121,206.9 ps
   * - hold at FF, final
     - -126.5 ps
     - -150.7 ps, TNS -217,691.7 ps
   * - cells, cell area
     - 229,958, 39,010.5 um2
     - 244,840, 41,584.6 um2

.. code-block:: text

   antenna: 0 nets violate
   [INFO DPL-0001] Placed 1387324 filler instances.
   final_SS: default setup worst -223.7 ps, total -121206.9 ps; hold worst -170.7 ps, total -45727.8 ps
   final_FF: default setup worst 38.2 ps, total 0.0 ps; hold worst -150.7 ps, total -217691.7 ps
   final: cells 244840, cell area 41584.6 um2, core 219856.9 um2

The first iteration leaves a third fewer violations than on the old
placement, and the second takes off another 37%. M3 holds most of them
(shorts, end-of-line keep-outs and spacing), then M2 and M4. At this rate
the router needs many more iterations, at 40 to 50 minutes each. The
antenna check ran on wires with shorts, so its zero says little. Setup and
hold are read on parasitics of that layout. Hold at FF is worse than the
-117.0 ps that repair left, since this database had only one hold repair
call.

The GDS holds the partition of ``route-port-13``. This database serves the
sign-off checks of ``signoff-top-2`` and the flat timing; it is not a
candidate for release.

.. image:: ../doc/images/quillwort_bm_route.png
   :width: 400

*route-top-9 before fill, drawn by ``make image-top`` with ``IMAGE_DB`` set
to ``10_antenna.odb``.*
