Hold repair at the top, called again
====================================

In ``groute-top-13`` the hold repair at FF ended at -117.0 ps with 5,231
buffers, far below its bound. The worst endpoints are scan inputs of the
spill unit's registers fed from ``u_ingress`` (908 endpoints) and clk_core
data into clk_qtr registers (596). In the worst path the capturing
register's clock comes through the south band's tap, two clock gates and
seven buffers, and arrives 173 ps after the launching register's at FF,
while its setup slack at FF is 872.9 ps. Hold buffers therefore cost
nothing there.

This probe ran outside the flow, at commit eacd8d3, on a copy of that run's
``7_1_design.odb`` with the partition's FF view of ``route-port-13``, at
3 threads: the hold step with ``-max_passes 50`` in place of 4, then three
more ``repair_timing -hold`` calls on its result.

.. code-block:: text

   first call, -max_passes 50:  13587 endpoints, 5231 buffers, hold worst -117.0 ps
   second call:                  3668 endpoints, 1153 buffers, hold worst  -94.4 ps, total -8542.2 ps
   third call:                   1186 endpoints,  520 buffers, hold worst  -49.4 ps, total  -346.3 ps
   fourth call:                    40 endpoints,   14 buffers, hold worst  -10.8 ps, total   -10.8 ps

The first call at 50 passes gave exactly what the flow's 4 passes gave:
its table counts one pass over the 13,587 endpoints, one buffer a path, and
it ends with RSZ-0064. Each further call adds another buffer where one is
still short. Setup at FF stayed at +120.6 ps. Setup at SS after these
buffers was not read in the probe, and neither was legalization after the
last three calls.

The counts above are the repair's own (RSZ-0032), which are lower than
the instances that each call adds (groute-top-14). The flow now repeats the hold repair, up to six calls, until hold is met or
a call adds no buffer (``hold_repair_rounds``). No top layout had used it at
this record.
