Top detailed route with the memory pins on the tracks
=====================================================

The detailed router of ``route-top-5`` stopped in its first iteration with
DRT-0255 on 66 nets at the pins of the first memory column. The memories'
pins are 24 nm squares on M4, on a 48 nm pitch, and every one of them lay
4 nm off the M4 tracks in y and 4 nm off the M5 tracks in x. The router had
warned (DRT-0419) that no track passes through the centre of any memory
pin. The first and third columns had the same offsets to the M4 and M5
tracks, so ``route-top-5`` had ruled the offset out. They differ in their
offset to the M3 tracks (0.036 um pitch): the first column's pin centres
stand 0.019 um from an M3 track, about half a pitch, and the third
column's 0.031 um. Whether that is what stopped the router was not tested.

The fix
-------

``flow/scripts/macro_snap.tcl`` moves a memory by less than a pitch so
that its first signal pin is centred on an M4 track in y and on an M5 track
in x, and counts the signal pins still off them. The top floorplan snaps
all 26 memories and stops if any pin is off. The memories move by at most
24 nm (the lower macros of the even banks from x = 241.980 to 241.976 um
and y = 461.000 to 460.992 um, for example). ``make check-macro-snap``
places one memory off the tracks in R0 and MY and expects the check to
count its 267 signal pins and the snap to clear them.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Result
   * - macro route trial, ``TRIAL_SNAP=1`` (4 threads, 3 min)
     - ``8_groute.odb`` of ``groute-top-6``, lower memories of banks 10
       and 11 only, both snapped
     - no DRT-0255; iteration 0 ends with 0 violations (11 nets of bank 10
       failed before)
   * - whole top, every memory snapped on the database of ``groute-top-6``,
       detailed route (6 threads)
     - ``8_groute.odb`` of ``groute-top-6`` with the 26 memories moved after
       global route
     - no DRT-0419 and no DRT-0255 up to 20% of the first iteration;
       stopped there

.. code-block:: text

   [INFO DRT-0084]   Complete 104936 groups.
   [INFO DRT-0267] cpu time = 05:45:35, elapsed time = 01:07:45, memory = 2057.37 (MB), peak = 2348.64 (MB)
   [INFO DRT-0182] Complete track assignment.
       Completing 10% with 9 violations.
       Completing 20% with 19118 violations.
       elapsed time = 00:25:36, memory = 15593.95 (MB).

In ``route-top-5`` the error stopped the router at the end of the batch
that reached 20%. The whole-top trial passed that mark and was stopped
there, 1 hour 50 minutes after its start, to free memory and cores for the
partition's ECO route and the top's new flow run, which places the
memories on the tracks from the floorplan on. Pin access took 68 minutes
beside two other routing jobs (50 in ``route-top-5``).

Not done
--------

- The whole-top trial moved the memories after global route, so its
  supply vias to the memories and its guides near them were not those of a
  flow run, and no database was written.
- The rest of the first iteration was not run, so DRT-0255 elsewhere on
  the top is not ruled out by this record.
- The 19,118 violations at 20% were not read by kind or place.
