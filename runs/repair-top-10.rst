Top tree and repair on place-top-26
===================================

Runs ``cts-top-18`` and ``repair-top-10`` take the placed top of
``place-top-26`` through the tree and the three repair sessions (``make
groute-top THREADS=6``, which also ran ``groute-top-6``), with the
partition's routed abstract and timing views from ``route-port-4``. The
tree and repair settings are those of ``cts-top-17`` and ``repair-top-9``,
except for the three trunk nodes of the field, which moved from 139.4 to
147.0 um east of the spine to stay off the third macro column.

Tree
----

The trees took 4 minutes and the balance step 4, with 537 delay buffers.
From ``make clock-report-top`` on ``6_cts.odb`` (SS, placement parasitics):

.. code-block:: text

   clock_report: clk_core      47663    580.7    764.4    857.7    277.1
   clock_report: clk_qtr        3372    662.2    755.9    819.2    157.1
   clock_report: port registers: spread of mean arrivals 20.0 ps
   clock_report: related: largest skew on the worst paths among clk_core, clk_half, clk_qtr 92.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-top-17
     - cts-top-18
     - Goal
   * - latest ``clk_core`` register
     - 855.2 ps
     - 857.7 ps
     - 715 ps
   * - latest ``clk_qtr`` register
     - 987.4 ps
     - 819.2 ps
     - 715 ps
   * - related skew on the worst paths
     - 209.0 ps
     - 92.6 ps
     - 100 ps
   * - spread of the port registers' means
     - 25.3 ps
     - 20.0 ps
     -

The latest ``clk_qtr`` register comes 168.2 ps earlier than in
``cts-top-17``, which brings the related skew under its goal. The bank
group's first slice (2,845 registers) clocks at 831.8 ps mean and 904.7 ps
latest, later than its target of 767.1 ps, and the balance step does not
pad a group that is already late. Two of the bank gate's four copies are
placed at the centres of their loads, x = 293.4 and 295.7 um, which lie
over the second macro column, where there are no rows. Where the legalizer
put them was not read. The insertion goal of 715 ps is still missed, as in
every earlier tree.

Repair
------

.. code-block:: text

   repair: 80 port buffers returned to their pins, farthest 677.4 um
   cts: default setup worst -1041.6 ps, total -71842.5 ps; hold worst -144.0 ps, total -82825.5 ps
   [INFO RSZ-0038] Inserted 1060 buffers in 499 nets.
   repair_design: default setup worst -497.6 ps, total -38486.0 ps; hold worst -141.9 ps, total -82987.9 ps
   [INFO RSZ-0094] Found 1016 endpoints with setup violations.
   repair_setup: default setup worst -110.5 ps, total -1711.8 ps; hold worst -144.5 ps, total -81743.3 ps
   [INFO RSZ-0046] Found 14183 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15205 hold buffers.
   repair_hold: default setup worst 113.7 ps, total 0.0 ps; hold worst -104.4 ps, total -38478.2 ps
   repair: default setup worst -110.2 ps, total -1945.4 ps; hold worst -120.2 ps, total -25933.3 ps

The last line is the check step at SS. The two worst paths after
``repair_design`` ran from the clock generator's reset into the north
band's quarter clock gate, which the tree stage had moved to the centre
of its registers at (208.4, 292.1) um. Setup repair took them in.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-top-9
     - repair-top-10
   * - SS setup after the design step, worst / total
     - -124.0 ps / -2.6 ns
     - -110.5 ps / -1.7 ns
   * - FF hold endpoints before repair, within the margin
     - 5,058, 10,945
     - 6,990, 14,183
   * - hold buffers
     - 6,754
     - 15,205
   * - FF hold endpoints left, worst, total
     - 1,073, -99.4 ps, -30.1 ns
     - 1,262, -104.4 ps, -38.5 ns
   * - SS check, setup / hold
     - -285.6 ps / -167.1 ps
     - -110.2 ps / -120.2 ps
   * - cells and area, taps aside
     - 224,679, 39,235.1 um2
     - 229,931, 39,009.8 um2

The hold repair inserted more than twice the buffers of ``repair-top-9``.
Before it, 2,847 FF hold misses were at D pins and 2,180 at scan inputs
inside ``clk_core``. After it, 686 scan inputs (worst -104.4 ps) and the
320 second-stage pass-through flops (-60.6 ps) are most of what is left.
Which units the new buffers went to was not read. The design step took
26 minutes and the hold step 25.

Setup at SS after the check step, by the unit the endpoint lies in:
``u_port2`` and ``u_port3`` scan inputs -110.2 and -107.0 ps, ``u_link``
-78.0 ps (17 endpoints), ``u_port0`` -75.7 ps, ``u_port1`` -56.0 ps,
the banks -25.5 ps (8), ``u_cg_north`` -24.1 ps, ``u_cg_fwd`` -11.0 ps.

Not done
--------

- The tree misses the 715 ps insertion goal, and the bank group's first
  slice is 64.7 ps later than its target.
- Hold at FF is not met (1,262 endpoints), mostly scan steps and the
  pass-through's second stage.
- The doubled hold buffer count was not traced to its cause.
