Top on the track grid, split clock gates and late group flops
=============================================================

These runs take the top from a new placement on the 175.50 um partition
outline through the clock tree, hold repair and global routing. They ran on
the working tree of commit 4440c16, 4 threads, pinned, with a partition
route and other jobs sharing the machine.

Placement
---------

Run ``place-top-18`` rebuilt the top from synthesis. The synthesis stamp was
stale (the seeded netlist came from the RTL of de2f1d5, which differs only in
its assertions), and the seeded placement had used the 163.62 um partition
outline, so the spine now starts 11.88 um further east.

.. code-block:: text

   floorplan: die 386.64 x 570.00 um
   floorplan: partition pins on M4, stack grid 0.001 um in x and 0.048 um in y
   floorplan: stack x 6.00 to 181.50, y 25.392 to 544.560, 8 partitions of 175.50 x 56.16 with 9.984 um channels
   floorplan: 4056 partition pin shapes checked, 0 off their tracks
   place: cells 256005, cell area 36528.1 um2, macro area 113118.0 um2
   place: core 220164.4 um2, utilization 68.0%
   place: worst setup slack -254.4 ps, total negative slack -641241.4 ps

Every failing endpoint at placement is still in the ingress, as in
``place-top-16``. ``make check-floorplan-top`` passes on this database
(utilization 44.6% of the free rows, 32 chains, 40,974 scan flops chained).

Partitions on the track grid
----------------------------

Every signal pin of the partition is on M4 (507 pins), and M4's tracks run
at 0.012 + k x 0.048 um in y, in the partition's frame as in the die's. The
floorplan now takes the pitch across each layer of the partition's signal
pins from the top's track grid and puts the stack's bottom edge and its step
on whole pitches: channels are cut from 10.000 to 9.984 um (208 pitches) and
the bottom edge moves from 25.360 to 25.392 um (529 pitches). The stack is
519.168 um tall and ends 0.44 um below the north band. The west strip of
6.000 um is 125 pitches of M5, so the partition's M5 supply pins stay on the
M5 tracks too. The supply pins on M1 and M2 are small stubs that the top
does not route to, and they were left off the grid.

The floorplan stage now checks that every partition pin is centred on a
track and stops otherwise. The same check, run on the floorplan of
``place-top-16``, failed as it must:

.. code-block:: text

   floorplan: 4056 partition pin shapes checked, 3042 off their tracks

A pin-access test ran ``pin_access`` on the new floorplan with the standard
cells removed (the partitions, macros and fixed cells kept). It completed
with no DRT-0073, against the errors of ``groute-top-1``:

.. code-block:: text

   #macroValidPlanarAp    = 1521
   #macroValidViaAp       = 3624
   #macroNoAp             = 0

``pin_access`` takes no layer options in the installed OpenROAD
(DRT-0511), so the global-route stage calls it after ``set_routing_layers``.

Clock tree
----------

Two faults of ``cts-top-5`` were fixed. The spine's gate drove 7,546 sinks
over 520 um through a tree 8 levels deep, and the flops of every clock group
and of the clock generator sat on the trunk taps, about 500 ps before the
registers whose resets they drive.

The tree stage now copies the gates whose loads spread over the spine or the
field. The loads of each gate are cut by height into slices of equal count,
and each slice gets a copy of the gate at its middle, with the original's
enable and test pins and a trunk tap of its own:

.. list-table::
   :header-rows: 1

   * - Gate
     - Slices
     - Loads a slice
   * - ``u_cg_spine`` core
     - 8
     - 943 or 944
   * - ``u_cg_north`` core
     - 4
     - 196 or 197
   * - ``u_cg_north`` qtr
     - 4
     - 251 or 252
   * - ``u_cg_bank`` core
     - 4
     - 389 or 390

The flops of each group and of the clock generator move to a late tap of
their own, from the same trunk node. Only the partition taps and the
forwarded half clock's tap are matched at their gates. Every other tap is
padded until the mean arrival of its registers meets the partitions'
registers (their clock pins plus 333.0 ps), with its latest register held
below 700 ps, and a tap that is already later keeps its arrival. The trunk
nodes are now placed from the spine's west edge, since the partition width
moves it.

``cts-top-6`` padded every register tap far past its target. Right after
the tree builder ran, the timer read the register taps 90 to 500 ps early
(``spine_late`` 110.8 ps against 281.8 ps at the trunk), and reading the
constraints again (``cts-top-7``) or cutting and joining a load on every
trunk net (``cts-top-8``) changed nothing. The reads were right once new
cells joined the clock nets, so the stage now puts one delay buffer ahead of
every tap, takes it off again where the tap then reads late, and stops if a
group's registers read earlier than its tap's input. ``cts-top-6`` to
``cts-top-8`` were not kept.

``cts-top-9`` is the tree kept:

.. code-block:: text

   cts: matched taps within 16.6 ps with 14 delay buffers
   cts: registers, 28 of 37 taps kept their first buffer
   cts: registers round 0, 233 delay buffers, 25.5 ps each
   cts: clk_half_out 666.2 ps at its pin against 673.1 ps at its port registers
   cts: clk_qtr_out 786.8 ps at its pin against 784.3 ps at its port registers
   cts: partition clk_core pins from 331.0 to 347.8 ps

Insertion by domain from ``make clock-report-top`` on ``6_cts.odb``, late
rising arrivals at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Setup skew (ps)
   * - ``clk_core``
     - 35,764
     - 541.0
     - 673.4
     - 895.1
     - 422.0
   * - ``clk_half``
     - 80
     - 667.5
     - 669.0
     - 670.1
     - 57.8
   * - ``clk_qtr``
     - 3,372
     - 655.4
     - 736.2
     - 807.3
     - 343.7
   * - ``clk_thru``
     - 640
     - 727.8
     - 735.4
     - 742.5
     - 78.8
   * - ``pclk``
     - 1,132
     - 411.4
     - 424.0
     - 430.8
     - 132.2

Against the budgets of the clocking chapter:

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Limit
     - ``cts-top-5``
     - ``cts-top-9``
   * - ``clk_core`` pin to the partition clock pins
     - 350 ps
     - 338.3 to 359.7 ps
     - 331.0 to 347.8 ps
   * - total insertion of a ``clk_core``-family register
     - 715 ps
     - mean 828.5, max 1,067.8 ps
     - mean 673.4, max 895.1 ps (``clk_qtr`` max 807.3)
   * - spread of mean arrivals at the partitions and the top's port
       registers
     - 30 ps
     - 174.6 ps
     - 17.8 ps (partitions estimated)
   * - forwarded clock pin against its port registers
     - 30 ps
     - 12.9 and 7.1 ps
     - 6.9 and 2.5 ps
   * - skew on paths among the related clocks
     - 100 ps
     - 677.3 ps (``report_clock_skew``)
     - up to 256.0 ps on the 200 worst paths of each pair

The group flops now clock with the registers that they feed (``u_cg_port0``
to ``u_cg_port7`` at 661.9 to 685.8 ps, ``u_clock_gen`` at 679.7 ps), and
the hold misses from them are gone: the worst hold at SS after the tree is
-280.4 ps against -732.1 ps.

What still misses 715 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The mean is within the limit, but 895.1 ps is not. The latest registers
are in the spill gearbox (891.3 ps), the estimator (860.5 ps), the dequeue
(818.4 ps) and the banks, and the SRAM clock pins of banks 4 to 11 reach
793 to 942 ps. These groups were not padded, and their own trees are too
deep. The paths show three causes:

- A copied gate is an ``ICGx1`` and drives its wire to the tree's first
  buffers with a slew of 156 to 256 ps, 75 to 116 ps a gate.
- The tree builder adds delay buffers below a gate to balance the branch
  of its registers against the branches of the synthesized gates below it.
- The registers of one synthesized gate in the estimator, the spill
  gearbox and the bank field are spread by placement, so their trees are
  long.

The SRAM clock buffers of the northern banks hang on leaf nets up to 101 um
from the pin, since the bank registers of those banks lie to the south.

Timing after the tree, with placement parasitics:

.. code-block:: text

   cts: SS setup worst -923.1 ps, total -1171730.5 ps; hold worst -280.4 ps, total -571209.7 ps
   cts: FF setup worst -222.3 ps, total -323.0 ps; hold worst -271.4 ps, total -777845.6 ps

The worst setup path at the tree's end ran from ``u_clock_gen`` to the moved
north group through the repeaters that placement had left towards the north
band. ``repair_design`` in the repair stage buffers it again.

Repair after the tree
---------------------

The repair stage reads SS and FF. At its start on ``cts-top-9``:

.. code-block:: text

   cts: SS setup worst -923.1 ps, total -1171730.5 ps; hold worst -280.4 ps, total -571209.7 ps
   cts: FF setup worst -222.3 ps, total -323.0 ps; hold worst -271.4 ps, total -777845.6 ps
   [INFO RSZ-0038] Inserted 285 buffers in 201 nets.

``repair_design`` (wires over 150 um, slew and capacitance) took the worst
setup slack at SS from -923.1 to -394.3 ps, now on an ingress path.
``repair-top-3`` then repaired setup at the worst endpoint and made no step
in 7 minutes, as in ``repair-top-1``:

.. code-block:: text

   [INFO RSZ-0094] Found 8542 endpoints with setup violations.
          0* |  ... | -394.265 |  -453903.7 | -1158656.6 |   8542 | u_ingress/u_arbiter/bank_wr_en\[6\]$_SDFF_PN0_/D

It was stopped, and setup repair is left out until the new ingress.
``repair-top-4`` repairs hold alone:

.. code-block:: text

   [INFO RSZ-0046] Found 18160 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -280.353 | -778088.938 | u_spill/spill_queue[1]$_DFFE_PP_/SI

It printed no further line in 30 minutes and was stopped to leave time for
the global route, so there is no repaired database and hold is not clean.

Global route
------------

The stage reads the SDC with the tree built before routing, so the router
takes its clock nets from the timer, and it runs ``pin_access`` first.

With no repaired database, ``groute-top-3`` runs the stage's script on the
database of ``cts-top-9`` as an experiment, with its log in
``build/runs/groute-top-3.log``. Pin access over the whole top passed its unique instance
patterns (8,698 pins) with no DRT-0073 and was still working through its
instance groups (100,000 done after 40 minutes) when this record was
written. The number of clock nets that the router finds, the overflow and
the timing at global route are therefore not known yet.

Clock report
------------

The related-clock section of ``scripts/clock_report.tcl`` crashed the timer
(signal 11 in a path end's properties, ``clk_half`` to ``clk_core``) on its
first two runs on ``cts-top-9``. The arrivals that it read between path ends
updated the search and freed the paths, so it now takes the start and end of
every path before reading any arrival, and skips paths that do not end at a
register. It also reports the whole ``clk_core`` family against the limit,
with the partitions' registers estimated from their pins:

.. code-block:: text

   clock_report: family: 39216 top registers mean 678.8, max 895.1 ps; with 16 partition clock pins (+ 333.0) max 895.1 ps
   clock_report: related: clk_qtr  to clk_core  137 worst paths, skew  -256.0 to  +132.6 ps
   clock_report: related: largest skew on the worst paths among clk_core, clk_half, clk_qtr 256.0 ps

``make clock-report-top-bad`` fails on the placed database as it must (70
register or macro clock pins on the ``clk_core`` pin's net).

Not run or not met
------------------

- ``clk_core``-family insertion: the maximum is 895.1 ps (``clk_core``) and
  807.3 ps (``clk_qtr``) against 715 ps, and the SRAM clock pins reach
  942.2 ps. The largest skew on the worst paths among the related clocks is
  256.0 ps (``clk_qtr`` to ``clk_core``) against 100 ps.
- The partitions' registers are still estimated from their clock pins and
  the mean of ``cts-port-2``. The abstract gives no spread inside a
  partition, whose gated groups spread by 89 ps in ``cts-port``.
- Setup repair after the tree (no step at an ingress endpoint) and hold
  repair (stopped). Hold is not clean at FF (-271.4 ps worst, 18,160
  endpoints at the repair stage's start, with both corners loaded).
- The related-clock section of the clock report crashed the timer on its
  first two runs on ``cts-top-9``. It now reads every path end before any
  arrival and has run through once, on that database.
- Detailed route, antenna repair, fill and the final stage were not run.
- ``make check-floorplan-top`` and the pin-access test ran on the new
  placement, and no sign-off check was run.
- The layout picture comes from ``make image-top``, which now draws a DEF of
  the tree stage's database with KLayout. Its GUI picture had written
  nothing (GUI-0078) while the target still passed.
