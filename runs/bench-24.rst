The bench with the lane handover rounds
=======================================

Run ``bench-24`` is the bench of commit 28b1fc1 on the RTL of ec9cec8.
It was built with Verilator at -O0 and run from the project root. The 12
listed runs and the unlisted ``spill_stall`` and ``line_rate_long`` all
pass. The ``spill`` run now ends its spill rounds with four lane handover
rounds. In each round, two ports hold the lanes with 2,048-byte spill packets
at the port's full rate, and a third port starts a 1,024-byte spill packet
at 60 Gb/s. The third port must have its first half within the owners'
idle-lane latency and two cells, before either owner's last half. It must
take the lane at the end of one of an owner's cells.

.. code-block:: text

   lane handover: first half of port 2 after 44 cycles (allowed 56), owners cut and cut, waiter whole
   lane handover: first half of port 5 after 40 cycles (allowed 56), owners cut and cut, waiter whole
   lane handover: first half of port 0 after 36 cycles (allowed 56), owners cut and cut, waiter whole
   lane handover: first half of port 3 after 32 cycles (allowed 56), owners cut and whole, waiter whole

The owners are cut once they have handed over a lane and wait behind it
at full rate. The interface allows this, since three ports are then inside
spill packets.

Top mutant 104 inverts ``lane_wanted`` in ``qbm_ingress.sv``. It was built
from a copy of the tree outside the repository, and its ``spill`` run fails
with 9 bench errors in three of the four rounds. There, the waiting port
has its first half after 116 to 124 cycles, once both owners' packets have
ended. In the round whose waiting port starts 36 cycles late, the mutant
lets that port in after 28 cycles, because its owners give up their lanes
at every cell end while no port waits.

.. code-block:: text

   ERROR: [26816] lane handover: packet 2.416 (queue 17, 1024 bytes) waited 124 cycles for its first half, more than the 56 allowed
   ERROR: [26816] lane handover: packet 0.418 (queue 1, 2048 bytes) ended on the spill port in cycle 26688, before packet 2.416 (queue 17, 1024 bytes) had a half in cycle 26692
   ERROR: [27404] lane handover: packet 0.419 (queue 1, 1024 bytes) waited 120 cycles for its first half, more than the 56 allowed
   ERROR: [27704] lane handover: packet 3.417 (queue 25, 1024 bytes) waited 116 cycles for its first half, more than the 56 allowed

Two copies of the bench with a changed half record fail the lane check
in all four rounds. The first dropped the owner's half just before the
waiting port's first half ("after 11 halves, inside a cell"). The second
gave that half to a port outside the round ("which no owner had held").
No run was made to fail the checks for a packet that was never sent or
never put a half on the spill port.

.. list-table::
   :header-rows: 1

   * - ``spill``
     - Bench of aedc374
     - 28b1fc1
   * - simulated cycles
     - 69,756
     - 70,656
   * - walltime at -O0, load average about 3.4
     - 19.3 and 19.9 s
     - 20.0 and 20.5 s
   * - walltime on ``scripts/run_bench.py``'s build, load average 12 to 14
     - 4.6 to 6.3 s
     - 4.2 to 6.8 s
   * - 12 listed runs on that build, load average 12 to 14
     - 40.9 s
     - 40.3 and 42.8 s

Under that load the 12 listed runs take over the 40 s target before the
change as well as after it. The timings at a lower load in bench-23 were
not repeated. The rounds add 900 cycles to ``spill``, and their cost is within
the spread of these runs.
