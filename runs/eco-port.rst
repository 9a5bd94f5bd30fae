Partition route clean-up and timing ECO
=======================================

Runs ``eco-port-1`` and ``eco-port-2`` took the routed partition of
``route-port-1`` (``9_route.odb``, 2,003 markers, -38.2 ps at SS) through
two rounds of the ECO stage (``make eco-port``, 8 threads). Each round reads
the routed database with its extracted parasitics at SS and FF, repairs
slew, setup and hold, legalizes only the new and resized cells, destroys
the wires of every net whose pins changed or moved, and runs the global
router incrementally and then the detailed router on the whole block. The
router's run also works on the markers that the previous run left.

The stages before the ECO were not run again: ``make`` was given ``-o`` for
``9_route.odb`` and its parasitics, since an edit of the platform script
changed the content stamp of every partition stage. ``9_route.spef`` and
``9_1_eco.spef`` were written by the extraction lines of
``detailed_route.tcl`` and ``eco.tcl`` run on their own on the existing
databases, which were written before those lines existed.

Where the markers were
----------------------

Of the 2,003 markers, 1,193 lay in one 20 x 28 um area over
``u_admission`` (x = 20 to 40 um, y = 14 to 42 um) and 427 in another at
the bottom edge (x = 40 to 80 um). The cells there are no denser than
elsewhere (50 to 58% against a mean of 55%), but their pins are: 16.5
pins/um2 against a mean of 12.8. 219 markers were on the gated clock nets of
``u_admission``, which the tree builder gives double spacing. This is local
congestion, which the global router does not see (no overflow), and the
router could not clear it in the iterations that the first run allowed.

Running the router again on ``9_route.odb`` alone (``finish-route-1``) is no
cheap continuation in this OpenROAD: it assigns tracks again and starts its
schedule from iteration 0, and it stopped after 25 minutes at 4 threads:

.. code-block:: text

   Completing 60% with 2243 violations.
   [ERROR DRT-1231] Pin u_admission/table_epoch\[31\]\[2\]$_SDFFCE_PN0P_/SE does not have access point

The first ECO attempt stopped on a wrongly escaped pin name in the
settings, and the second the same way on another scan enable pin
(``u_buffer/data[1][1782]/SE``), 15 minutes into the router, and a router run on round 1's result
(``finish-route-2``) stopped on that pin again, in iteration 0 with 466
violations. ``pin_access`` on ``9_route.odb`` finds a preferred access point
for every pin, so the pins cannot be found ahead. Every run in which the
wires of the scan enable nets were destroyed first routed without the error,
so each ECO round now routes all 406 scan enable nets again from the guides.
Each round also takes the tree's rule off the 256 gated clock nets of
``u_admission`` (a no-op in round 2).

Round 1
-------

.. code-block:: text

   [INFO RSZ-0038] Inserted 42 buffers in 39 nets.
   [INFO RSZ-0051] Resized 74 instances: 42 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0032] Inserted 183 hold buffers.
   eco: 225 cells added, 287 new or moved, 569 nets to route again
   eco: non-default rule taken off 256 clock nets
   eco: 406 scan enable nets routed again

The router went from 12,322 violations after iteration 0 to 224 after
iteration 8 (1 h 11 min). Of those 224, 106 lay over ``u_admission`` and 118
over ``u_buffer`` (x = 100 to 140 um), 37 of them on its gated clock nets,
which still had the tree's rule.

Hold at FF came to +7.3 ps after extraction. Setup did not hold: the flow's
own view (both test pins free) read -54.1 ps at SS, on ``scan_en`` to the
clock gates' ``SE``, and a flow session with ``SIGNOFF_MODE=func`` (test pins
at 0, as sign-off reads func) -35.8 ps over 257 endpoints, 247 of them in
``u_admission``: ``rst_core_n`` to the gates' ``ENA`` and to
``drop_packets``, ``drop_bytes`` and ``stat_index``. Repair had read
+10.8 ps with the old parasitics. The paths were not traced one by one; they
run through the reset fan-out, in the area where the router did most of its
work. Round 2 therefore repairs with 25 ps of setup margin.
