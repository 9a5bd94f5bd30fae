Paced line-rate sources and a shorter protocol run
==================================================

Run ``bench-6`` (working tree on 384c38a, ``make sim THREADS=3``) built the
testbench with Verilator and passed all twelve listed runs in 20.6 s
together. The same twelve runs on 384c38a, before the changes below, took
56.8 s with the same script and thread count, of which ``protocol`` alone took 40.5 s. The machine was shared
with other jobs, and one binary's ``protocol`` took 23.5 s in one repeat
and 40.9 s in another, so single times are rough.

Paced sources
-------------

The interface (Port streams) defines a source at line rate as one that
offers a packet's beats no faster than 100 Gb/s, counted with 20 bytes of
preamble and gap a packet. The bench's rate-limited sources sent each
packet's beats back to back at the port's 144 Gb/s and only spaced the
packets, which is the case that the interface promises only up to 1,500
bytes.

A stream started with ``stream_paced`` now keeps a byte credit for its port.
Each clk_half cycle adds 22.2 bytes at 100 Gb/s, a beat is offered only when
the credit covers its bytes (plus 20 on a start beat), and the credit is
charged when the beat is taken. A beat already on the pins is held until it
is taken. The credit is capped at a start beat plus one cycle's credit, which
a flowing source never reaches, so a source that had to wait does not burst
afterwards. ``stream`` keeps the old behaviour.

``line_rate_long`` (not listed) now sends paced 2,048-byte packets for 1,800
cycles and then paced 9,216-byte packets for 3,700 cycles on all eight ports,
with the egress streaming full cells. It counts the line bits taken at each
port over each phase and fails below 99 or above 101 Gb/s, so a source that
is slower than line rate cannot pass the ready check unnoticed. That check
was seen to fail on the first version of the credit, which capped the credit
before charging the beat just taken and so lost part of it:

.. code-block:: text

   ERROR: [2560] port 0 took 71.63 Gb/s, not 100 Gb/s

With the credit fixed the run passes, and no ``portP_ready`` falls:

.. code-block:: text

   [2560] line_rate_long: port 0 took 100.17 Gb/s of line rate
   [6324] line_rate_long: port 0 took 99.96 Gb/s of line rate
   [11657] line_rate_long: counters (42 reads): 24 drops, 7 free aborts, 0 spill truncations, FREE_COUNT 376
   BENCH PASS

The drops and free aborts come from the 9,216-byte phase, in which eight
ports at line rate fill the buffer faster than the egress takes full cells.
They are allowed there. With ``+burst`` the same run uses the back-to-back
sources again, and it fails as it did before the interface changed:

.. code-block:: text

   [760] line_rate_long: every port bursting at 100 Gb/s of 2048-byte packets, egress streaming full cells
   ERROR: [850] port1_ready fell
   ERROR: [870] port0_ready fell
   [11354] line_rate_long: port1_ready was low in 130 watched clk_half cycles
   BENCH FAIL (8 bench errors, 0 model errors)

All eight ports fell, each low in 101 to 130 watched clk_half cycles,
against 65 to 92 in the earlier record. The 9,216-byte phase now lasts 3,700
cycles instead of 1,800. How the low cycles split between the two phases was
not measured.

The listed ``line_rate`` run keeps its back-to-back phases at 72 and 1,500
bytes and ends with one paced 9,216-byte packet a port, started together on
all eight ports against the streaming egress. The buffer is emptied first
(``FREE_COUNT`` 370), so that ``buf_low`` does not drop the packets at their
start beats. The run grew from 8,575 to 10,712 cycles and from 0.6 to 0.9 s.

Protocol run time
-----------------

A profile of ``protocol`` (perf, on the bench with the first change below)
put 70% of the time in reference counting of packet handles. On every empty
beat the model scans every packet of the era, and the drain-rate phase puts
32,087 packets through the model. The phases after it then cost 23 s of
the 30 s, against 6.6 s for the drain-rate phase itself, mostly in the final
drain, which pops the 64 queues for about 1,600 cycles after they are empty.

The phase needs its length. A ``RATE`` read is held for 136 clk_half cycles
so that the sweep passes the queue, and both queues of a pair must be popped
in turn until their reads end, so a pair takes about 1,100 cycles. It still
pops queues q and q + 32 in every cycle and reads 0x8000 from all 64 queues.
Two things changed:

* After the reads the egress stops at the first empty beat of each queue
  requested 40 cycles or more after the last beat taken, instead of popping
  empty queues for 150 cycles. A one-cell packet is seen by a request 17
  cycles after its start beat (``hazards``), so no packet is left behind. If a queue has not answered empty within 400
  cycles, the run fails.
* At the end of the phase the counters are checked, and a core reset of 8
  cycles starts a new era of the model. Every queue was emptied in its turn,
  so no drain is needed first. The class thresholds phase and the final
  check then see only their own packets.

``protocol`` now runs 48,789 cycles (53,255 before) and checks the counters
twice. The empty-beat check was seen to fail only with its threshold moved
out of reach (``settled`` set 1,000 cycles after the last beat), and the
check of ``FREE_COUNT`` before the paced phase of ``line_rate`` only with
its bound set above 384, both in a scratch copy of the bench:

.. code-block:: text

   ERROR: [8932] queues 0 and 32 were not empty 400 cycles after their last beat
   ERROR: [5212] FREE_COUNT reads 370 before the paced phase

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 384c38a, time and cycles
     - bench-6, time and cycles
   * - workload
     - 1.7 s, 19,318
     - 1.7 s, 19,318
   * - port_gbps
     - 0.8 s, 6,382
     - 0.6 s, 6,382
   * - hazards
     - 0.3 s, 5,178
     - 0.3 s, 5,178
   * - overlap
     - 0.5 s, 5,043
     - 0.3 s, 5,043
   * - free_low
     - 1.8 s, 17,405
     - 1.3 s, 17,405
   * - spill
     - 2.2 s, 23,052
     - 1.8 s, 23,052
   * - epoch
     - 1.1 s, 13,356
     - 0.8 s, 13,356
   * - protocol
     - 40.5 s, 53,255
     - 6.1 s, 48,789
   * - line_rate
     - 0.6 s, 8,575
     - 0.9 s, 10,712
   * - reset_alone
     - 4.2 s, 40,454
     - 4.1 s, 40,454
   * - reset_min
     - 2.8 s, 39,869
     - 2.4 s, 39,869
   * - reset_phase
     - 0.3 s, 4,267
     - 0.3 s, 4,267
   * - all twelve
     - 56.8 s
     - 20.6 s

Run alone with ``scripts/run_bench.py --only protocol --no-build``,
``protocol`` took 38.7 s before and 6.2 s after. Every run passes with
BENCH PASS, ``cells_per_cycle`` is 0.9990 and ``port_gbps`` 135.39 as in
bench-5, the worst first-beat latency is 8 cycles in every run, and the
assertions stay off until the first release edge as before.

Not done
--------

``signoff`` was not run, so the bench has not been run in gate-level
simulation or against the mutants with these changes, and coverage was not
measured again. The paced phase of ``line_rate`` sends one packet a port
and does not measure its rate. That is left to ``line_rate_long``, which
uses the same sources. The peak level of the partition buffers under paced
sources was not measured. The class thresholds phase of ``protocol`` now
starts right after a core reset, with every rate at 0, where it used to
follow the drain-rate phase. The model's scan on every empty beat is
unchanged, so a long era with many empty pops stays slow in any run.
