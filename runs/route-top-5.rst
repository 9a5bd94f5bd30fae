Top detailed route on groute-top-6
==================================

Run ``route-top-5`` started the detailed router (``make route-top
THREADS=6``) on the database of ``groute-top-6``, whose global route left
an overflow of 635, with the settings of ``route-top-4``: one iteration,
then the antenna check without jumpers. It stopped in its first iteration
with the same 66 unroutable nets as ``route-top-4``, so the overflow was
not their cause.

Progress
--------

.. code-block:: text

   [INFO DRT-0084]   Complete 104936 groups.
   [INFO DRT-0267] cpu time = 05:01:46, elapsed time = 00:50:23, memory = 1904.81 (MB), peak = 2195.42 (MB)
   [INFO DRT-0182] Complete track assignment.
   [INFO DRT-0267] cpu time = 00:10:49, elapsed time = 00:05:03, memory = 7575.03 (MB), peak = 7693.93 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 9 violations.
       Completing 20% with 19602 violations.
       elapsed time = 00:18:49, memory = 19855.90 (MB).
   Error: top_detailed_route.tcl, 10 DRT-0255

Pin access took 50 minutes (71 in ``route-top-4``) and track assignment 5
(8). The first tenth of the workers left 9 violations, against 5,285 in
``route-top-4``. The router then met DRT-0255 and stopped with an error at
the end of the batch of workers that held it, 1 hour 18 minutes after the
start, at a peak of 23.0 GB. No database was written. The log of
``route-top-4`` stops among the same errors without the final error line,
so the error may have ended that run too. The
19,602 violations at 20% were not read by kind or place.

The unroutable nets
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-4
     - route-top-5
   * - global route overflow
     - 80,413
     - 635
   * - DRT-0255 errors
     - 66
     - 66
   * - their worker boxes
     - 66 boxes at x = 255.36 to 259.35 um
     - the same 66 boxes
   * - nets
     - read data, write data, addresses and clocks of the lower macros of
       banks 0 to 10 (even)
     - the same, 10 or 11 a bank, and 4 memory clock nets

Each of the 66 workers failed on one net, and the nets differ between the
runs only in which bit or buffer net of the same macro failed. Every
failing net belongs to a lower macro of an even bank, the first macro
column, whose pins face east at x = 258.70 um. The third column's macros
face east too and have no error.

Reduced trials
--------------

``flow/scripts/top_macro_route_trial.tcl`` keeps only the lower macros of
two banks on ``8_groute.odb``, with their nets (534) and the cells on them
(653), removes every other signal net, cell and partition, and routes global
and detailed with the flow's layers. Bank 10's lower macro stands in the
first column and bank 11's in the third, both mirrored (MY) with their pins
facing east. Each trial ran in about three minutes at 3 threads. The
variations below ran with an earlier scratch form of the script, and the
kept script was run as placed, with banks 8 and 9, and with the move of
0.3 um (``TRIAL_MOVE=-300``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Bank 10, first column
     - Bank 11, third column
   * - as placed
     - DRT-0255 on 11 nets
     - no error
   * - router's gcell grid moved 2.18 um east
     - DRT-0255 on 11 nets in the moved workers
     - no error
   * - bank 10's macro moved 0.048 um east (the third column's offset to
       the tracks)
     - DRT-0255 on 11 nets
     - no error
   * - bank 10's macro moved 0.576 um east
     - DRT-0255 on 11 nets
     - no error
   * - bank 10's macro moved 0.3 um west, which leaves 0.38 um of the
       pins' gcell outside the macro instead of 0.08 um
     - DRT-0255 on 11 nets
     - no error
   * - every supply wire removed
     - DRT-0255 on 11 nets
     - no error
   * - supply wires removed and bank 10's macro moved 10.8 um west
     - DRT-0255 on 11 nets
     - no error

The same trial with banks 8 and 9 stopped on 11 nets of bank 8, the first
column again, with none of bank 9. The router warns that no track passes
through the centre of the pins (DRT-0419) for the macros of both columns,
so that warning does not set them apart.

The failure therefore needs neither the congestion, the worker grid, the
macro's offset to the tracks, the power grid nor its place in the column,
and it stays with the first column's macros. The 11 failing workers are
every second worker along the macro, from y = 462.84 um up, one net in
each. The router stops at the end of the batch that holds an error, so the
workers between them and bank 11's later batches were not tried, and "no
error" in the table means none before the stop. What sets the first
column's macros apart from the third column's was not found. One
difference was seen in the guides: the read data of bank 10's lower macro
runs 26.4 um on M4 across the channel to its read select, which stands by
the upper macro's pins, while bank 11's read select stands 4.5 um from its
pins. Whether that matters was not tested.

Not done
--------

- ``9_route.odb``, the antenna check, the final database, the GDS and the
  top's whole sign-off run: none was made.
- ``route_end_iteration`` stays at 1, since the first iteration did not end
  and the overflow is not zero.
- The 19,602 violations at the 20% mark were not located.
