Tests for top mutants 106 and 109
=================================

The top's draw of mutants-10 left two control mutants with no test, 106 in a
port's dropped-packet counters and 109 in the estimator's copy of the
settings. This record adds a check for each to an existing run of the
testbench. The RTL is that of 35a9a65 (unchanged since 9a6706f, the commit of
mutants-10), and every run here used the working tree with three threads,
pinned, on a machine shared with other jobs.

Mutant 106
----------

In the mutant netlist of mutants-10 the mutant masks the write enable of
word 45 of ``u_port2.u_admission.drop_packets``, the term that carries
``u_cg_port2.rst_q``. ``DROP_PACKETS`` of port 2, queue 45 then never counts
a drop, while the core reset still clears it. ``reset_alone`` drops a
packet from every port into every queue, but before its core reset, and
read only 12 counters there (ports 4 to 7, queues 0, 44 and 63). After the
reset it read every counter, but only for a value of 0.

``reset_alone`` now drops a one-beat packet from every port into every queue
a second time, after the core reset and once ``BUF_LOW`` 1023 is in use
again. The run's final counter check reads each counter that the model
expects to count, which is now all 512, and compares it with the model. A
counter that no longer counts reads 0, and a counter that the reset did not
clear reads one too many. The pass that read every counter for 0 right after
the reset is removed, because the final check covers it. The run makes 538
core reads in the final check, against 504 plus 22 before, so its length
hardly changes.

Mutant 109
----------

The inverted condition makes the ``clk_core`` copy of ``SPILL_FLOOR`` load
the held settings of the ``pclk`` side at every ``clk_core`` edge except
that of the acknowledge. The held settings change only when the copy asks
for them, so in normal operation the mutant uses a new floor two cycles
early. ``rst_apb_n`` returns the held settings to their reset values at
once, however, and the mutant then compares with a floor of 0xFFFF from the
next visit on. The interface (Resets) keeps the state of the ``clk_core``
family across ``rst_apb_n``, and its copy of the settings follows the reset
values only from the next snapshot, at the start of a sweep.

``reset_phase`` now lets class 5 spill from one cell, stores one cell in
each of queues 37, 45 and 53 and waits until all three spill. It holds
``rst_apb_n`` low from cycle 110 to cycle 240 of a sweep, counted from the
last release edge. That is after the sweep's snapshot, which the bound for
a new setting (one sweep plus 8 ``pclk`` cycles, Interface, Settings) places
within 90 ``clk_core`` cycles of the sweep's start, and before the next
snapshot. Each queue then takes a one-beat packet just after its visit in
that sweep, and the packet must leave on the spill port. The run also reads
``SPILL_FLOOR[5]`` back as 0xFFFF after the reset.

.. code-block:: text

   [8535] reset_phase: settings copy: rst_apb_n low from cycle 125 to 249 of the sweep that starts at 8286
   [10667] reset_phase: settings copy: queue 37 spill, queue 45 spill, queue 53 spill,

The check relies on two figures that the interface does not give: the
sweep starts again at the release edge, and the visit of queue q reaches the
ports 24 + 4q cycles into the sweep. Both come from ``PHASE_FIRST_DROP``,
which was measured on the RTL and which ``sweep_phase_case`` already uses.

Seen to fail
------------

The bench was built on the mutant netlist of mutants-10 with the options of
the sign-off's mutant bench, in the build folder, and the two changed runs
were run with and without a mutant. Mutants 28 and 91, which the removed
pass had caught in mutants-10, were run as well.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``reset_alone``
     - ``reset_phase``
   * - none
     - pass
     - pass
   * - 106
     - fail, 2 model errors
     - pass
   * - 109
     - pass
     - fail, 3 bench and 3 model errors
   * - 28
     - fail, 2 model errors
     - not run
   * - 91
     - fail, 2 model errors
     - not run

.. code-block:: text

   ERROR: [7234] port 2 queue 45: DROP_PACKETS reads 0, admission had to drop 1
   ERROR: [7234] port 3 queue 20: DROP_PACKETS reads 2, only 1 packets missing
   ERROR: [8974] packet 6.49 (queue 45, 16 bytes): not spilled whole, although its queue was spilling
   ERROR: [11140] settings copy: queue 45 left spill in the sweep of rst_apb_n

Results
-------

Run ``bench-13`` (``make sim THREADS=3``) passed all twelve runs. The first
column is the same command on 35a9a65 in its own build folder. Only the two
changed runs changed their cycles, and ``cells_per_cycle`` (0.9998) and
``port_gbps`` (133.14) are unchanged. The seconds are single times.
bench-13, mutants-11 and coverage-top-3 ran on the testbench before two of
its comments were reworded, and the bench check of mutants-12 before one of
them. The code was the same.

.. list-table::
   :header-rows: 1

   * - Run
     - 35a9a65, cycles and time
     - bench-13, cycles and time
   * - ``reset_alone``
     - 41,286, 4.0 s
     - 43,547, 2.2 s
   * - ``reset_phase``
     - 8,204, 0.5 s
     - 10,667, 0.7 s
   * - all twelve
     - 26.7 s
     - 21.4 s

Sign-off
--------

``signoff run --only lock,design,bench,mutants -j 3`` passed its four checks
at both levels on this bench, each with its own output folder. The top's
draw is that of mutants-10, mutant for mutant, and 106 and 109 are now
caught, by ``reset_alone`` and ``reset_phase``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All mutants
     - Control
     - Survivors
   * - ``mutants-12``
     - ``quillwort_bm``
     - 17 of 17, 23.2 s of simulation
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 24
   * - ``mutants-13``
     - ``qbm_port``
     - 16 of 16, 18.8 s of simulation
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 7, 25, 91, 93

Top survivor 24 is the multiplier's reset constant that ``make
prove-mutants`` proves unable to reach an output. Partition survivors 7,
25 and 93 are those of mutants-7, with the proofs that the records *Better
tests for the mutant survivors of both levels* (Proofs) and *Test pin
assertions, a proof of partition mutant 93 and a full bank field*
(Partition mutant 93) give. ``make prove-mutants`` was not run again here.

Partition mutant 91 leaves the end mark off a truncated spill packet when
the newest entry of the partition buffer is entry 4. The stalled rounds of
``spill`` caught it in mutants-7. The partition's mutant netlist of
mutants-13, built with the bench of 35a9a65, passes ``spill``,
``reset_alone`` and ``reset_phase`` with it on, and the other nine runs have
the same cycles in both versions of the bench. The survivor therefore comes
from the RTL or bench changes since mutants-7, not from this record, and
which change moved the truncations off entry 4 was not looked into. It has
no test.

Not done
--------

- Top mutant 109's early use of a new floor in normal operation has no check.
  It shows at the pins only when a visit of an occupied queue samples the
  floor in those two cycles, which depends on the phase of ``pclk``.
- The checks were seen to fail on the mutant netlist only, not on a patched
  copy of the RTL.
- Partition mutant 91 survives and has no better test yet.
- The spill threshold from ``SPILL_DELAY`` times the rate is never reached
  (record *Coverage of the RTL on the bench of bench-13*).
