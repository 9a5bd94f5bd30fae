Top tree and repair on place-top-24, with setup repair
======================================================

Runs ``cts-top-17`` and ``repair-top-9`` take the placed top of
``place-top-24`` (RTL of c7f56df) through the tree and the three repair
sessions, 5 threads, with the partition's routed abstract and its timing
views from ``route-port-4`` (``PORT_VIEWS``, one corner a session). The
placed database and its stamps were copied from the build of
``place-top-24``, and make did not run placement again.

Tree
----

``cts-top-17`` ran the tree settings of ``cts-top-16`` unchanged, 4 minutes
for the trees and 9 for the balance step, with 572 delay buffers. From
``make clock-report-top`` on ``6_cts.odb`` (SS, placement parasitics):

.. code-block:: text

   clock_report: clk_core      47663    605.4    754.1    855.2    249.7
   clock_report: clk_qtr        3372    657.1    819.6    987.4    330.3
   clock_report: port registers: spread of mean arrivals 25.3 ps
   clock_report: related: clk_qtr  to clk_core  158 worst paths, skew  -209.0 to   -76.8 ps

The latest ``clk_core`` register is at 855.2 ps (879.9 ps in
``cts-top-16``), but two slices of the north group's quarter gate now
clock at 926.3 and 989.1 ps mean (limit 715 ps). Their gate copies stand at
the spine's west edge, at (181.9, 143.5) and (178.4, 202.8) um, the centres
of estimator registers that the placer spread over the die, and their
local trees start at 665.0 and 720.7 ps. The balance step does not pad a
group that is already later than its target, so the related skew between
``clk_qtr`` and ``clk_core`` grew to 209.0 ps (118.8 ps in ``cts-top-16``).

Causes found after the tree
---------------------------

The worst setup paths of ``repair-top-8`` were the partitions' scan inputs,
at -1,032 ps. The path report shows where the time goes. The input port's
own net takes 1,078.65 ps, and the port buffer drives the partition pin
through 0.14 ps:

.. code-block:: text

   1078.65 2806.04 v scan_in[0] (in)
    424.17 3230.21 v scan_in_0__port_buffer2169/Y (BUFx4_ASAP7_75t_L)
      0.14 3230.36 v u_port0/scan_in[0] (qbm_port)

The floorplan puts each port buffer just inside its pin and marks the
port's side of it as not to be touched, so that the place stage does not
buffer it again. The placer then pulls the 80 buffers of the partitions'
scan ports (five chains in and out of each partition) to the partitions'
east edges, up to 677 um from their pins on the north edge, which leaves
the long wire on the untouchable side. The same holds for ``scan_out``
(-272 ps in ``repair-top-8``).

Setup repair had been left out of the top since ``repair-top-1``, when it
made no step on the old ingress in 20 minutes. The placement of
``place-top-24`` is within 20.2 ps, so what misses after the tree comes
from the tree's skew and from wires that only the repair after the tree
can buffer.

Changes
-------

- The design step moves every port buffer that lies more than 20 um from
  its pin back to the floorplan's point for it, before repair_design, which
  then buffers the long wire on the partition side
  (``port_buffer_reach``).
- The design step repairs setup at SS after repair_design, on all the
  violating endpoints (``repair_checks {setup hold}``), and both repairs
  share one legalization.
- The check step only reports. Setup repair after the hold buffers moved to
  the start of the global route stage (see runs/route-top-4.rst).

Results
-------

.. code-block:: text

   repair: 80 port buffers returned to their pins, farthest 677.0 um
   cts: default setup worst -1028.8 ps, total -65569.2 ps; hold worst -214.8 ps, total -95717.4 ps
   [INFO RSZ-0038] Inserted 926 buffers in 511 nets.
   repair_design: default setup worst -244.6 ps, total -25410.8 ps; hold worst -214.8 ps, total -96376.9 ps
   [INFO RSZ-0094] Found 1097 endpoints with setup violations.
       final |     102 |    1656 |      139 |      0 |    34 |    -0.0% | -125.876 |   -68979.8 |    -1349.8 |    144 | u_link/stat_count\[7\]$_SDFF_PN0_/D
   repair_setup: default setup worst -124.0 ps, total -2571.5 ps; hold worst -211.2 ps, total -93932.8 ps
   [INFO RSZ-0046] Found 10945 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6754 hold buffers.
   repair_hold: default setup worst 75.6 ps, total 0.0 ps; hold worst -99.4 ps, total -30107.3 ps
   repair: default setup worst -285.6 ps, total -5286.7 ps; hold worst -167.1 ps, total -22359.9 ps

The last line is the check step at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-top-8 (cts-top-16)
     - repair-top-9 (cts-top-17)
   * - SS setup after the design step, worst / total
     - -1,033.5 ps / -146.8 ns
     - -124.0 ps / -2.6 ns
   * - partitions' scan inputs at SS
     - -1,032.7 ps
     - -84.7 to -97.4 ps (u_port0 to u_port3)
   * - FF hold endpoints before repair, within the margin
     - 6,487, 12,601
     - 5,058, 10,945
   * - hold buffers
     - 8,682
     - 6,754
   * - FF hold endpoints left, worst, total
     - 1,140, -148.3 ps, -28.6 ns
     - 1,073, -99.4 ps, -30.1 ns
   * - SS check, setup / hold
     - -1,032.7 ps / -188.2 ps
     - -285.6 ps / -167.1 ps

The design step took 36 minutes (25 of them setup repair) and the hold
step 18, at about 3 GB.

Left after the check step
-------------------------

- Setup at SS, by the unit the endpoint lies in: banks -285.6 ps (19
  endpoints), ``u_link`` -124.1, ``u_port0`` to ``u_port3`` (scan inputs)
  -84.7 to -97.4, ports -58.2, ``u_dequeue`` -54.5, ``u_estimator`` -46.6,
  ``u_ingress`` -31.8, ``u_spill`` -28.7. The banks' misses are new: the
  hold step at FF put six BUFx2 in series on the shared ``read_q`` net of
  ``g_bank[6]``, which feeds both macros and ``upper_q``.
- The worst ``u_link`` path is the statistics address from ``clk_half``
  at 726.7 ps into ``stat_count`` at 568.6 ps, and the ``u_dequeue`` paths
  run from a bank macro clocked at 782.6 ps into ``ln_data`` at 638.4 ps.
  Both are skew between the groups.
- The scan inputs of the southern partitions keep about 556 ps of buffered
  wire from the north edge to ``u_port0``, against 889 ps from a
  ``clk_core`` launch at the mean arrival to the ``clk_half`` capture. The
  pins stay on the north edge.
- Hold at FF: 1,073 endpoints, worst -99.4 ps: 538 ``clk_core`` scan steps
  (-99.4 ps), 98 ``clk_core`` to ``clk_qtr`` data paths (-99.0 ps), 320
  ``thru_in`` inputs (-59.3 ps), 30 ``clk_qtr`` scan steps (-71.8 ps), 29
  ``clk_core`` data paths (-27.6 ps) and some 60 macro pins (-35.4 ps at
  worst). Four passes did not reach them.
- Hold at SS: -167.1 ps, from ``u_estimator/swept_count`` (``clk_core``,
  624.0 ps) into ``s1_count`` (``clk_qtr``, 901.5 ps), the late quarter
  slices above.
