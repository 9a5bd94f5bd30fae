Top scan chains ordered by clock leaf before hold repair
=======================================================

Run ``repair-top-8`` repeats the repair of ``repair-top-7`` on the tree of
``cts-top-16`` (placement of ``place-top-23``), 4 threads, with the
partition's routed views, one corner a session. The only change is the
repair's first step: it now orders every scan chain leaf by leaf on the
built tree (``scan_leaf_order`` in the top's repair settings, with the
tree stage's ``flow/scripts/scan_reorder.tcl``, see
runs/route-port-5.rst), before repairing slew and capacitance.

.. code-block:: text

   scan_reorder: 106 chains, steps between clock leaves 28933 before, 8986 after, length 246191 um before, 166103 um after

At the top the chains came out shorter as well as with fewer steps between
leaves, since the scan stage's bands cross the spine's and the bank field's
gated groups many times. The script takes as a chain each run of scan flops
between cells of other kinds (a port buffer, a partition or a lockup), 106
at the top, and each run keeps its ends.

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - repair-top-7
     - repair-top-8
   * - endpoints before repair, worst
     - 8,501, -126.2 ps
     - 6,487, -160.7 ps
   * - clk_core scan steps before repair
     - 3,365
     - 1,451
   * - endpoints within the 10 ps margin
     - 18,404
     - 12,601
   * - hold buffers
     - 12,522
     - 8,682
   * - endpoints left, worst, total
     - 1,917, -111.0 ps, -38.8 ns
     - 1,140, -148.3 ps, -28.6 ns
   * - clk_core scan steps left
     - 1,199
     - 484

Both runs stopped at RSZ-0064 with misses left. Of the 1,140 endpoints
left, 320 are the ``thru_in`` input ports (clk_thru, minimum input delay
0), 135 are clk_core to clk_qtr data paths and 484 are clk_core scan steps,
the worst of which was not read further. The check step at SS read setup
-1,032.7 ps (-1,032.4 ps in ``repair-top-7``) and hold -188.2 ps, total
-18.0 ns (-146.5 ps worst before). Global route was not run on this
database.
