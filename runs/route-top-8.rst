First routed database and GDS of the top
========================================

Run ``route-top-8`` took the global route of ``groute-top-7`` (the chain of
``route-top-7``, built at f396400 with the partition's views of
``route-port-7``) through one detailed-route iteration, the antenna check,
fill, the final stage and the GDS, so that the top could reach a whole
sign-off run however dirty. The command was

.. code-block:: text

   make final-top THREADS=7 ROUTE_END_ITERATION=0 PORT_VIEWS=<route-port-7 views> \
     -o build/flow/quillwort_bm/8_groute.odb -o build/flow/qbm_port/qbm_port.lef \
     -o build/flow/quillwort_bm/1_synth.v

at commit 6eb41da, beside the partition's route and ECO at 8 threads.
``ROUTE_END_ITERATION`` (new in 6eb41da) bounds the router below the
settings' figure and is held in the route stage's stamp.

Router
------

Pin access took 41 min, track assignment 5 min and the first iteration
1 h 37 min, at a peak of 23.6 GB. The iteration ended with 367,196
violations, the same count as ``route-top-7`` at 8 threads:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             39      0   8540      0   7920      0   3443      0   1090      0    366      0     63
   Short                0      2  18897   3380  46993   1278  19565   1028  14588    312   2813    216   1158
   eolKeepOut           0      0  37956      0  41092      0  43458      0  17595      0   3520      0    879

The router's report keeps at most 10,000 markers of a type, so it listed
66,225 of them and the stage printed that figure as the count; the stage
now says when the report is capped (13d1d7c). The listed markers are a
sample, not the whole. Read by ``flow/scripts/top_marker_map.py`` by zone
and band of 71.25 um from the south edge, the sample lies where the
placement was densest (``place-top-28.rst``):

.. code-block:: text

   marker_map: spine            2123    2781    2462    5473    8444    2750    1762    1297
   marker_map: west_channel       15    1592     922    4582   13056    5860     421      13
   marker_map: east_channel       11      28    2645    3805    3880    1779      10       1

Band 4 of the west channel, at 91.9% of its rows after repair, holds
13,056 of the 66,225. The map of the sample, each 4 um tile a square of 2 x 2 pixels, with the
zone edges in grey, is ``doc/images/quillwort_bm_route8_markers.png``; the
routed database (before fill) is drawn in
``doc/images/quillwort_bm_route.png`` (``make image-top`` with
``IMAGE_DB`` set to ``10_antenna.odb``).

After the router
----------------

.. code-block:: text

   antenna: 0 nets violate
   [INFO DPL-0001] Placed 1412352 filler instances.
   final_SS: default setup worst -267.4 ps, total -91567.9 ps; hold worst -182.5 ps, total -34643.8 ps
   final_FF: default setup worst 53.2 ps, total 0.0 ps; hold worst -126.5 ps, total -48268.2 ps
   final: cells 229958, cell area 39010.5 um2, core 218319.5 um2

The antenna check ran on wires with tens of thousands of shorts, so its
zero says little. The worst hold at SS is a scan path inside
``u_ingress/g_port[4]`` whose capture register is clocked 275 ps after its
launch register, on the tree of ``cts-top-18``'s settings; the flow repairs
hold at FF only. Setup at SS is 133 ps worse than at global route, on
parasitics of a layout full of shorts.

The first GDS merge stopped: the platform has no GDS for
``fakeram_256x128`` and ``fakeregfile_128x64``, and the merge counts a LEF
cell without one as an error. The top's GDS recipe now passes
``GDS_ALLOW_EMPTY`` for those two (9350ff4), and the merge
was run again with the GDS of ``route-port-8``, whose abstract equals
``route-port-7``'s line for line, so that the top's GDS holds the
partition that ``signoff-port-5`` signed. The GDS is 618 MB.

This database has the old clock trunk, the density of ``place-top-27`` and
a router that ran one iteration. It serves the whole sign-off run
``signoff-top-1`` and the flat timing; it is not a candidate for release.
