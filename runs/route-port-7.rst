Partition ECO routed again from its guides
==========================================

Run ``route-port-7`` took route-port-6's routed partition through the timing
ECO, antenna, fill, final, views and GDS stages with ``make views-port
ECO_ROUNDS=1 THREADS=8`` in one pass, with the ECO script of commit 4e68da8
and the fill script of commit 1a398dd.

Incremental routing
-------------------

The ECO first ran as before, on the routed database, with a site of padding
around every new or resized cell and without routing every scan enable net
again. Its router stopped in the third iteration, as in route-port-4 and
route-port-6, on an untouched flop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26678.
   [INFO DRT-0199]   Number of violations = 7656.
   [ERROR DRT-1231] Pin u_admission/drop_packets\[1\]\[29\]$_SDFFCE_PN0P_/SE does not have access point

The retry that destroyed the nets of that flop was stopped by its process
id in its first iteration. That made four incremental router runs on the routed
partition, and every one ended with DRT-1231.

Repair on the global route
--------------------------

The ECO now repairs ``8_groute.odb`` with the parasitics extracted from
``9_route.odb`` (the cells stand at the same places), legalizes only the new
and resized cells, finishes the incremental global route, and routes the
whole partition from its guides. The repair was the same as before: 233
cells added and 347 new or moved. The router ran its ten iterations in
1 h 48 min at 8 threads with a peak of 16.0 GB and left no marker:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers
     - 20,569
     - 6,233
     - 6,000
     - 768
     - 257
     - 82
     - 4
     - 2
     - 0

The antenna stage found no net that violates. The final stage reads:

.. code-block:: text

   final: SS setup worst -98.9 ps, total -2820.6 ps; hold worst 24.7 ps, total 0.0 ps
   final: FF setup worst 152.4 ps, total 0.0 ps; hold worst 7.6 ps, total 0.0 ps
   final: cells 36966, cell area 5494.8 um2, core 9761.3 um2, utilization 56.3%

Sixteen pins are over the 320 ps slew limit at SS (worst
``u_admission/_15958_/A``, 381.6 ps), against 401 on route-port-4.

Setup after the reroute
-----------------------

Setup at SS went from -68.7 ps before the ECO to -98.9 ps. The worst path
runs from the input ``adm_queue[2]`` through a hold buffer that the ECO added
(``hold3530``, BUFx2 at x = 112.2 um) to a clone at x = 48.9 um and the enable
of a clock gate in ``u_admission``. The buffer drives 63 um of wire and takes
215.7 ps. During the repair the nets that it made had no parasitics, since
the routed SPEF does not name them and nothing estimated them, so the
repair saw no wire there.

Commit b395a0e estimates every net from the global route under the routed
parasitics. A repair-only run of that script on the same inputs added 215
cells and read, before routing:

.. code-block:: text

   eco_1_repaired: SS setup worst -19.0 ps, total -116.8 ps; hold worst 23.4 ps, total 0.0 ps
   eco_1_repaired: FF setup worst 153.8 ps, total 0.0 ps; hold worst 10.0 ps, total 0.0 ps

Its route was not run. What is left there is ``rst_core_n`` into the clock
gate enables of ``u_admission`` (the reset folds into the gates' enables),
whose gates need 68 to 88 ps of setup at SS.

Fill
----

A first sign-off run on this draw, stopped after its LVS check, found 926
n-well segments without a tap between the strap keep-outs, since fillers
could not enter the keep-outs. The fill stage now removes the keep-outs
before it places fillers (152,148 against 133,045). The views and GDS were
made again from the same routed database. The sign-off run of this draw is
signoff-port-4.
