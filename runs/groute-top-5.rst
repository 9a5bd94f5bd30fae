Top global route on repair-top-9
================================

Run ``groute-top-5`` took the database of ``repair-top-9`` through global
routing, 5 threads, with 45% of M2 taken out of the router's capacity as
before. It is the first global route of the top that ran through and wrote
``8_groute.odb`` and its congestion report.

Setup repair before routing
---------------------------

The stage now repairs setup at SS once more on the placement's parasitics
before it routes, without removing buffers, so that the hold buffers stay.
It went from the check step's figures to these in about 6 minutes, and the
legalization after it moved no cell further than 10.3 um:

.. code-block:: text

   groute_start: default setup worst -285.6 ps, total -5286.7 ps; hold worst -167.1 ps, total -22359.9 ps
   [INFO RSZ-0051] Resized 418 instances: 126 up, 0 up match, 0 down, 292 VT
   groute_setup: default setup worst -109.6 ps, total -884.3 ps; hold worst -170.9 ps, total -22490.7 ps

The banks' 19 misses of up to -285.6 ps fell to two of -4.0 ps. What is
left before routing is the statistics address into ``u_link`` (-109.6 ps),
the dequeue's read select from the banks (-51.5 ps) and the scan inputs of
``u_port0`` (-51.6 ps).

Overflow
--------

The stage bounds the router's rounds against overflow at 10 and keeps what
is left. The first routing and the ten rounds took 79 minutes at 7.5 GB,
the rounds growing from 4 to 10 minutes each. The overflow stayed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1681191        603782           35.91%             5 /  1 / 5669
   M3             4365168       2395729           54.88%             1 /  8 / 6500
   M4             3335225       1257703           37.71%             9 /  1 / 27055
   M5             3708832       1914624           51.62%             2 /  6 / 6634
   M6             4152500       1210275           29.15%             8 /  1 / 30877
   M7             5354830       1235309           23.07%             2 /  5 / 3678
   Total         22597746       8617422           38.13%            27 / 22 / 80413

Every gcell over capacity in the congestion report was sorted by the zone
of the floorplan that holds its centre:

.. list-table::
   :header-rows: 1

   * - Zone
     - Horizontal gcells, overflow
     - Vertical gcells, overflow
   * - bank field (x 242.0 to 352.9 um)
     - 9,933, 28,587
     - 6,133, 14,747
   * - spine
     - 67, 105
     - 5, 7
   * - east zone
     - 0
     - 57, 58
   * - west strip and partitions
     - 0
     - 4, 4

Nearly all of it lies in the bank field, whose macros take M1 to M4. Over
them a horizontal wire has only M6, and M4 and M2 exist only in the 18 um
logic channels and the 8 um back channel. The worst 20 um tiles are the
west channel and the first macro column from y = 340 to 440 um (banks 6
and 7, up to 3,171 units of vertical and 2,264 of horizontal overflow a
tile) and the east channel at y = 180 to 240 um. The nets named there are
the banks' own logic, their write slots, ``bank_rdata`` on its way to the
dequeue in the east zone and the ingress's write data from the spine. The
bank read data of the west channel and the write data of the east channel
must both cross two macro columns on M6.

The M2 adjustment does not cause this overflow: M2 stays at 36% of its
derated capacity. Other adjustments cannot add capacity over the macros,
and M8 and M9 carry power only. The fix lies in the floorplan and
placement (fewer wires across the field on M6, or less logic in its
channels), which needs a new placement and was not tried here.

Timing with the routes' parasitics
----------------------------------

.. code-block:: text

   groute: default setup worst -665.3 ps, total -259473.7 ps; hold worst -653.5 ps, total -347087.9 ps

The clock nets route on M5 and M6 only, and detour around the field. The
dequeue's registers in the east zone now clock at 1,339.2 ps, against
about 640 ps on the placement's estimate, which gives the worst hold path
(``u_ingress`` into ``u_dequeue/slot``, -653.5 ps). The worst setup path
is a bank's write data through an INVx1 that drives a detoured wire
(992.5 ps). By unit, setup at SS misses in the banks (1,006 endpoints,
-665.3 ps), the estimator (612, -396.5 ps), the spill gearbox (101,
-379.6 ps), the dequeue (62, -309.3 ps), the partitions' scan inputs
(-302.0 ps), ``u_link`` (114, -246.6 ps), the ports (317, -215.4 ps) and
the ingress (156, -203.0 ps).

Not done
--------

- The overflow of 80,413 was not removed. Detailed routing was started on
  this database anyway (runs/route-top-4.rst), since the aim was a routed
  database and a GDS.
- No timing repair ran with the routes' parasitics, because the
  incremental global route after repair did not end on the partition
  (runs/route-port-5.rst).
- The congestion picture was not drawn; the zones above come from the
  report's gcell boxes.
