Forwarded clocks at power-up and a test for partition mutant 91
===============================================================

The partition's sign-off run signoff-port-3 failed all 24 items of its gate
simulation, and the partition's draw of mutants-15 left mutant 91 with no
test. This record changes two parts of the testbench for them: the checks of
the forwarded clocks, and the stalled rounds of ``spill``. The top's first
mutant run on the changed bench then left top mutant 28 without a test, and
``reset_alone`` gains a check for it. The RTL is that of 9144904, unchanged
since c7f56df. The testbench is that of 9144904 (the bench of 87be952) with
the changes below. Every run used three threads, pinned, on a machine shared
with other jobs.

Forwarded clocks at power-up
----------------------------

Every gate run of signoff-port-3 that starts with every register at one
failed before the first core reset had acted:

.. code-block:: text

   [0] hazards: clk_core period 0.889 ns, seed 1
   ERROR: [2] clk_half_out edges 1 cycles apart
   ERROR: [2] clk_qtr_out edges 1 cycles apart
   ERROR: [3] clk_half_out edges 1 cycles apart
   ERROR: [3] clk_qtr_out edges 1 cycles apart
   [52] hazards: out of reset at cycle 52, release edge 16 cycles after rst_core_n rose

The clock generator and the clock groups are in the top, which the
partition's gate runs simulate as RTL. The enable registers of the clock
gates take the power-up reset only once it has passed the reset
synchronizer, so with every register at one both gates pass the first
``clk_core`` edges. A random start of the same registers can also open the
``clk_qtr`` gate without the ``clk_half`` gate. The interface gives the edge
rules of the forwarded clocks only from their restart after a core reset
(Interface, Core reset), and the sign-off judges no output before reset has
acted.

The bench used to judge the edge spacing, and that every ``clk_qtr_out``
edge is a ``clk_half_out`` edge, from the first edge of the run. It now
judges both only once the forwarded clocks have restarted after the first
core reset. From then on nothing has changed: the spacing is checked from
the edge before each later reset until the clocks stop, and again from each
restart, with 2 ``clk_core`` cycles between ``clk_half_out`` edges and 4
between ``clk_qtr_out`` edges. The other clock checks still run from time
zero, among them that the clocks stop within 4 cycles of the assertion and
that no forwarded clock is high in the low phase of ``clk_core``. The
interface now states that both forwarded clocks are undefined until the
first core reset has acted (Interface, Clocks and modes).

To show that the checks still act after the first restart, the bench was
built in the build folder on a copy of the clock generator that opens the
``clk_qtr`` gate once without the ``clk_half`` gate, one cycle after the
first ``clk_half_out`` edge of every restart (run ``bench-16``). Every run
tried fails at the first restart after power-up and again after every later
reset:

.. code-block:: text

   ERROR: [45] clk_qtr_out rose without clk_half_out
   ERROR: [45] clk_qtr_out edges 1 cycles apart
   ERROR: [48] clk_qtr_out edges 3 cycles apart
   [52] hazards: out of reset at cycle 52, release edge 16 cycles after rst_core_n rose
   BENCH FAIL (3 bench errors, 0 model errors)

.. list-table::
   :header-rows: 1

   * - Run on the copy
     - Result
   * - ``hazards``
     - fail, 3 bench errors, all at the first restart
   * - ``reset_min``
     - fail, 8 bench errors, the most clock faults that the bench reports
   * - ``reset_phase``
     - fail, 8 bench errors

Run ``gatesim-port-1`` (``signoff run --only gatesim -j 3``) on the
partition's synthesized and routed netlists of signoff-port-3 then passed
all 24 runs, each from all ones and from three random starts, in 2,717 s.
The check still failed on one item of its own, because nothing now fails
under the row ``qbm_port:gatesim`` of the pending list, which must be
removed:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 2717 s
           fail pending/*: nothing fails under the pending row qbm_port:gatesim: remove the row

The gate bench of that run was also run on ``hazards`` from the random
starts 4 to 15 (run ``bench-19``), and so was the gate bench of
signoff-port-3, built with the bench and the top's RTL of 35a9a65. Both
simulate the same synthesized partition.

.. list-table::
   :header-rows: 1

   * - ``hazards``, synthesized netlist
     - Bench of signoff-port-3
     - Bench of gatesim-port-1
   * - from all ones
     - fail, 4 bench errors
     - pass
   * - random starts 1 to 3
     - pass
     - pass
   * - random starts 4 to 15
     - 6 of 12 fail
     - 12 of 12 pass

.. code-block:: text

   ERROR: [1] clk_qtr_out rose without clk_half_out
   ERROR: [2] clk_half_out edges 1 cycles apart
   ERROR: [3] clk_qtr_out edges 2 cycles apart

Every failure of the earlier bench fell in the first three cycles, before
the power-up reset had reached the clock gates' enables.

Partition mutant 91
-------------------

A spill packet that is still open when its port's buffer holds 12 beats is
cut short, and the buffer entry of its last stored beat is marked as the
packet's end (Interface, Spill port). The mutant makes that condition false
for entry 4 (``truncate && newest == 4'(i)`` stuck at 0 in the logic of
``u_buffer.abort``), so a packet cut on entry 4 gets no end. Its halves run
on into those of the port's next spill packet, and the last half of the cut
packet never has ``spill_eop`` and ``spill_abort`` high.

``spill`` truncated spill packets in eight stalled rounds on ports 0 to 3,
with a varying number of one-beat packets ahead of each 1,500-byte spill
packet to move the truncations round the buffer. The buffer pointers add up
over the rounds, however, and no truncation fell on entry 4.

The stalled rounds now aim each truncation. The bench cannot see the buffer
pointers, but it knows from the pins how many beats each port has stored
since the first round (the one-beat packets, the prefix of the cut packet and
the 20 one-beat packets behind it), so it knows the entry of each cut up to a
fixed offset for each port. Each round sends the number of one-beat packets
that puts the next cut on an entry that the port has not yet cut on,
assuming the prefix length of the round before. The rounds stop once every
port has cut on all 16 entries, at 24 rounds at most, and the run fails if a
port has not. On the RTL this takes 16 rounds, the fewest possible with one
cut a round:

.. code-block:: text

   [17382] spill: stalled spill port: 16 rounds, 64 spill packets truncated, entries truncated on by port: 16 16 16 16

In the partition's mutant run ``mutants-16`` the draw is that of mutants-15,
mutant for mutant, and ``spill`` now catches 91. The first two rows below
are sign-off's own runs of that mutant bench. The same bench was then run
from its build folder with no mutant and the rounds limited to 8 by the
plusarg ``+stall_rounds=8``, to see the entry check fail on its own:

.. list-table::
   :header-rows: 1

   * - Mutant bench of ``mutants-16``, ``spill``
     - Result
   * - no mutant
     - pass, 60,127 cycles
   * - mutant 91
     - fail, 9 bench and 587 model errors
   * - no mutant, ``+stall_rounds=8``
     - fail, 4 bench errors, every port cut on 8 entries only

.. code-block:: text

   ERROR: [8364] spill half of port 3 queue 25: sop inside packet 3.125 (queue 25, 1500 bytes)
   ERROR: [21810] stalled spill port: port 3 truncated on only 14 of the 16 buffer entries (1111101111111011)
   ERROR: [9822] stalled spill port: port 0 truncated on only 8 of the 16 buffer entries (0101010110101010)

Top mutant 28
-------------

The top's mutant run ``mutants-17`` on the bench above kept the draw of
mutants-14, mutant for mutant, but left mutant 28 alive, which
``reset_alone`` had caught in mutants-14. The mutant inverts bit 4 of the
word address of the reset write of ``DROP_PACKETS`` of port 3, queue 20
(``u_port3.u_admission.drop_packets``), so that write goes to queue 4 and
the counter of queue 20 keeps its value through every reset.

The RTL, the mutant netlist and the code of ``reset_alone`` were the same in
both runs, but the start was not. In mutants-17 every mutant run carries
``+verilator+rand+reset+1``, so every register starts at one, and in
mutants-14 none did. ``reset_alone`` dropped one packet into every queue
before its core reset and one after it. From zeros the counter then reads 2
against the model's 1. From all ones the first drop wraps it to 0, so it
reads 1, as the model expects.

A second drop into every queue after the core reset, in falling queue order,
was tried first (runs ``bench-18`` and ``mutants-18``). It was written for a
count that lands on another queue's counter, which is not what the mutant
does, and mutant 28 survived it. It was taken out again.

``reset_alone`` now drops two one-beat packets into every queue of every
port before the core reset. A counter that the reset leaves alone then
holds 2 from zeros and 1 from all ones, and the final check of all 512
counters reads one or two too many after the single drop that follows the
reset. The check that ports 4 to 7 count back-to-back drops exactly now
expects 2.

In the top's mutant run on the final bench (``mutants-19``), which also
started every mutant from all ones, ``reset_alone`` catches 28:

.. code-block:: text

   ERROR: [7899] port 3 queue 20: DROP_PACKETS reads 2, only 1 packets missing
   ERROR: [7899] port 3: 75 packets missing and 0 aborted, counters hold 76 drops, 0 free aborts, 0 truncations
   BENCH FAIL (0 bench errors, 2 model errors)

Results
-------

Run ``bench-15`` (``make sim THREADS=3``) on the bench with the clock and
``spill`` changes passed all twelve runs. Only ``spill`` changed its cycles,
and ``cells_per_cycle`` (0.9998) and ``port_gbps`` (133.14) are unchanged.
Run ``bench-20``, the same command on the final bench, passed all twelve
runs in 29.7 s while the coverage run shared its three threads. Only
``reset_alone`` changed its cycles again (44,211), and both figures are
unchanged.

The twelve runs of bench-15 took 27.8 s together, against the 40 s that
sign-off allows the bench. The times of
bench-14 and bench-15 were taken at different loads, so run ``bench-17``
ran the binaries of both, run for run in turn, twice, at one load (wall
seconds, the two passes).

.. list-table::
   :header-rows: 1

   * - Run
     - bench-14, cycles and time
     - bench-15, cycles and time
     - bench-17, bench-14's binary
     - bench-17, bench-15's binary
   * - ``spill``
     - 52,647, 3.6 s
     - 60,127, 6.5 s
     - 4.7 s, 4.5 s
     - 7.0 s, 7.7 s
   * - ``protocol``
     - 48,789, 4.9 s
     - 48,789, 6.8 s
     - 6.7 s, 7.0 s
     - 7.5 s, 7.6 s
   * - all twelve
     - 18.8 s
     - 27.8 s
     - 26.3 s, 27.2 s
     - 29.8 s, 28.6 s

Most of the rise from 18.8 s is the load of the machine: the binary of
bench-14 itself took 26.3 and 27.2 s in bench-17. The new stalled rounds of
``spill`` add 2.3 to 3.2 s at that load, far more than their 14% more
cycles. Each added round carries four 1,500-byte spill packets and 80
one-beat packets, denser traffic than the run's average cycle, but where the
time goes inside the run was not profiled. The bench keeps about 10 s in
hand at this load, and less when other jobs share its threads. No check
was changed to save time.

Sign-off
--------

``signoff run --only mutants -j 3`` ran on both levels, each with its own
output folder. The draws are those of mutants-14 and mutants-15, mutant for
mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All mutants
     - Control
     - Survivors
   * - ``mutants-15``
     - ``qbm_port``
     - 87be952
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 7, 25, 91, 93
   * - ``mutants-16``
     - ``qbm_port``
     - bench-15
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 7, 25, 93
   * - ``mutants-14``
     - ``quillwort_bm``
     - 87be952
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 24
   * - ``mutants-17``
     - ``quillwort_bm``
     - bench-15
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 24, 28
   * - ``mutants-18``
     - ``quillwort_bm``
     - bench-18
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 24, 28
   * - ``mutants-19``
     - ``quillwort_bm``
     - final
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 24

Survivors 7, 25 and 93 of the partition and 24 of the top are those that
``make prove-mutants`` proves unable to reach an output (cases
``equiv_word_queue_reset``, ``equiv_word_first_reset``,
``equiv_table_update_reset`` and ``equiv_multiplier_reset``). Run
``proofs-1`` passed all four proofs on this RTL and found a counterexample
in both broken cases, as it must. The catching run of many mutants moved
between mutants-15 and mutants-16. Every mutant run of mutants-16 and
mutants-17 starts from all ones, and none of mutants-14 and mutants-15 did.

Not done
--------

- The partition's mutants ran on the bench of bench-15 only, not on the
  final bench, whose one further change is the pair of drops in
  ``reset_alone``.
- Gate simulation ran on the bench of bench-15, not on the final bench.
- The entry of a cut is known only relative to the port's first round. The
  check relies on the buffer being a ring of 16 entries, which the interface
  gives (Interface, Port streams), and on every one-beat packet of a round
  being stored, which the model checks for the queues that keep every
  packet.
- The clock generator copy was built and run on the RTL only, not through
  the gate runs, and no copy with a skipped ``clk_half_out`` edge was run
  on this RTL. The spacing check of ``clk_half_out`` shares its test of the
  first restart with that of ``clk_qtr_out``, which the copy trips.
- The pending row ``qbm_port:gatesim`` still stands, and the gate check
  fails on it until it is removed.
- A counter that starts at exactly two below its wrap and loses its reset
  still reads as expected in ``reset_alone``. Sign-off's starts (zeros, all
  ones) do not give that value.
