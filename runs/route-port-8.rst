Partition ECO with estimated new nets and LVT clock gates
=========================================================

Run ``route-port-8`` took the partition through the timing ECO, antenna,
fill, final, views and GDS stages with ``make views-port THREADS=8`` at
commit 9bd4a4d, on the same routed and globally routed databases as
``route-port-7``. Two things changed in the ECO. The nets that the repair
makes or changes now get the global route's estimate under the routed
parasitics (commit b395a0e), and every clock gate whose enable misses the
setup margin at SS moves to its LVT cell before the setup repair (commit
9bd4a4d).

Repair
------

.. code-block:: text

   eco_1_before: SS setup worst -68.7 ps, total -2796.5 ps; hold worst 23.4 ps, total 0.0 ps
   eco: 111 clock gates moved to the LVT cells
   eco_1_repaired: SS setup worst -0.4 ps, total -0.4 ps; hold worst 16.9 ps, total 0.0 ps
   eco_1_repaired: FF setup worst 153.8 ps, total 0.0 ps; hold worst 10.0 ps, total 0.0 ps
   eco: 203 cells added, 398 new or moved, 398 nets changed

The router ran from the new guides in 2 h 12 min at 8 threads, beside the
top's flow run, with a peak of 16.4 GB, and left no marker after its
ninth iteration:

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
     - 20,500
     - 6,134
     - 6,145
     - 808
     - 216
     - 66
     - 32
     - 32
     - 0

The antenna stage found no net that violates, and the fill stage placed
151,750 fillers.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-port-7
     - route-port-8
   * - SS setup worst, total
     - -98.9 ps, -2,820.6 ps
     - -22.5 ps, -574.0 ps
   * - FF hold worst
     - 7.6 ps
     - 8.4 ps
   * - slew pins over 320 ps at SS (final stage)
     - 16
     - 10
   * - cells, cell area
     - 36,966, 5,494.8 um2
     - 36,936, 5,506.6 um2
   * - utilization
     - 56.3%
     - 56.4%

Every setup miss left runs from ``rst_core_n`` to a clock gate enable in
``u_admission``. The LVT gate needs 50.6 ps of setup where the RVT gate
needed 87.8 ps. The repair had left -0.4 ps with the estimated nets, and
the routed wires took 22 ps more. The worst path was not compared stage by
stage with the repaired database:

.. code-block:: text

   267.00 1513.46 v input external delay
    61.20 1705.55 ^ u_admission/_25316_/Y (INVx13_ASAP7_75t_L)
    52.78 1758.32 ^ u_admission/_25317_/Y (BUFx4f_ASAP7_75t_L)
    76.80 1835.12 ^ u_admission/_28876_/Y (BUFx3_ASAP7_75t_L)
   106.48 1941.60 ^ u_admission/_29020_/Y (AO21x1_ASAP7_75t_R)
     1.22 1942.81 ^ u_admission/_29326_/ENA (ICGx1_ASAP7_75t_L)
   242.92 2020.92   clock network delay (propagated)
   -50.57 1920.35   library setup time
   -22.47   slack (VIOLATED)

The gate's clock arrives at 242.9 ps, about 100 ps before the registers it
serves, which takes that much from every enable path. The slowest slews
are the ``in_data`` flops of ``u_rx`` (354.98 ps at ``in_data[235]``),
behind the port's input buffers.

Not done
--------

- A second ECO round was not run.
- The partition's clock trees of ``cts-port-10`` are not in this run,
  which was started before they were committed.
