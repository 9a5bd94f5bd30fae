The top on 40 um bank channels through six router iterations
============================================================

Run ``route-top-11`` took the global route of ``groute-top-16`` (commit
30e846f) through the detailed router, the antenna check, fill, the final
stage at SS and FF and the GDS, with ``make final-top THREADS=12
ROUTE_END_ITERATION=5``, so the router stopped after its sixth iteration.
It ran alone on the machine but for the placement trials of
``groute-top-17`` and ``groute-top-18`` at 3 threads and a bench build.
The router took 2 h 25 min at a peak of 27.0 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 211218.    (iteration 0, 31.4 min)
   [INFO DRT-0199]   Number of violations = 114165.    (iteration 1, 27.2 min)
   [INFO DRT-0199]   Number of violations = 110284.    (iteration 2, 26.0 min)
   [INFO DRT-0199]   Number of violations = 55831.     (iteration 3, 27.9 min)
   [INFO DRT-0199]   Number of violations = 45842.     (iteration 4, 18.2 min)
   [INFO DRT-0199]   Number of violations = 41689.     (iteration 5, 14.3 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1980    427   5975    159   2271     98   1962     21    369     53    244
   eolKeepOut           0   2421      0   5141      0   5560      0   3193      0    644      0    300
   final_SS: default setup worst -222.3 ps, total -63157.5 ps; hold worst -34.5 ps, total -380.6 ps
   final_FF: default setup worst -25.8 ps, total -45.6 ps; hold worst -64.0 ps, total -49222.0 ps
   final: cells 245988, cell area 41359.7 um2, core 235231.5 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-9 (30 um channels)
     - route-top-11 (40 um channels)
   * - violations after the first iteration
     - 248,366
     - 211,218
   * - violations after the second iteration
     - 156,962
     - 114,165
   * - violations left
     - 156,962 (two iterations)
     - 41,689 (six iterations)
   * - setup at SS, final
     - -223.7 ps, TNS -121,206.9 ps
     - -222.3 ps, TNS -63,157.5 ps
   * - hold at FF, final
     - -150.7 ps, TNS -217,691.7 ps
     - -64.0 ps, TNS -49,222.0 ps

The router's count falls slowly in its second and third iterations and
then by half in its fourth, but is still 41,689 after the sixth, so the
layout is not clean. A map of the markers listed after the second
iteration (the report keeps 10,000 of a type) puts most of them in the
middle of the west bank channel, at x 280 to 296 um and y 270 to 400 um,
on M3 to M5 shorts and end-of-line rules, on the internal nets of the even
banks' logic and the channel's write words. That channel holds the
ingress's write path and the spill unit beside the bank logic, and its
middle bands were 70 to 74% full (groute-top-16).

The worst setup path at SS is the clock generator's reset to
``u_cg_north`` (-222.3 ps), which the committed flow now places for its
ends (groute-top-18). The worst hold paths at FF run from the ingress's
``issue_data`` to the banks' ``slot_data``. The timing is read on
parasitics of a layout with shorts, and the final stage's reading of the
SPEF warned of 21 nets of ``clone_1_u_spill`` not found. The antenna
check found no net to repair, on wires that still have shorts. No
sign-off check ran on this layout.

.. image:: ../doc/images/quillwort_bm_route_11.png
   :width: 400

*route-top-11 before fill, drawn by ``make image-top`` with ``IMAGE_DB``
set to ``10_antenna.odb``.*

.. image:: ../doc/images/quillwort_bm_route11_markers.png
   :width: 200

*The router's markers listed after the second iteration, 4 um tiles, drawn
by ``flow/scripts/top_marker_map.py`` with the zone edges in grey.*
