Bench for the mutant survivors and the reset and shedding weaknesses
====================================================================

The bench of ``bench-21`` left two mutants alive (top 98, partition 96)
and had three weaknesses that its record and the README listed: no run
stopped ``pclk`` during a core reset, no run checked that the top keeps
shedding new spill packets after a cut until the word aside leaves, and the
port's own spill cut was reached on port 0 alone. This record covers four
changes to the bench, on the RTL of ``bench-21``:

* ``spill``: every port bursts back to back in the full-buffer phase, and
  each port's own spill cut is checked (65ac5d4).
* ``port_gbps``: after the 72-byte measurement, every port sends one-beat
  packets of 4 to 32 bytes back to back, which takes four cell appends a
  cycle where one is served, so every port's buffer fills to 16 beats and
  its write pointer wraps onto an end beat whose byte count differs from
  the newest (6ec26d1).
* ``spill``: with ``spill_ready`` low, each port's 1,024-byte spill packet
  must be cut at the word aside, the 64-byte spill packet behind it shed
  whole, ``SPILL_TRUNCATIONS`` must rise by 2 and ``DROP_PACKETS`` by 0,
  and a 64-byte packet after ``spill_ready`` rises must come out whole
  (f3085a3).
* ``reset_min``: twelve trials stop ``pclk``, hold ``rst_core_n`` low for 4
  or 300 clk_core cycles and restart ``pclk`` 30, 120 or 500 ns after the
  rise under a FREE_COUNT setup phase, with the read handshake left in
  either phase; that read may end with the error response or must return
  376 to 384, and the three reads after it must return their own values
  (dd188b9).

Each phase was run on a throwaway copy of the RTL with the fault that it
targets, where it fails, and passes on the real RTL:

.. code-block:: text

   mutant 96 (write stuck at 1 in the byte count's write): port_gbps fails with 313 model errors,
     packet 2.425 (queue 18, 32 bytes) ends after 27 bytes
   bridge serving without the armed flag: reset_min fails in 5 of 12 trials,
     pclk stopped: 1 read before pclk stopped, rst_core_n low 4 cycles, pclk back 30 ns after the rise:
     the next FREE_COUNT read returned 0, pslverr 0
   shedding only under credit pressure (spill_blocked left out of spill_shed): spill fails on all 8 ports,
     packet 0.58 (queue 1, 64 bytes) reached the top while the word aside waited and came out whole

Function checks
---------------

``make ci`` in a clean clone of a5f0edc, beside the top's detailed route at
8 threads:

.. code-block:: text

   top:        PASS  bench        17 of 17 items passed, 1038 s
               PASS  mutants      2 of 2 items passed, 1515 s
               note: survivor 24 (all): rtl/qbm_multiplier.sv:38: bit 4 of a constant inverted in 'if (!rst_n) begin', ...
               note: survivor 95 (control): rtl/qbm_ingress_port.sv:390: 'aside.last & aside.eop' stuck at 0, in the logic of u_ingress.g_port[3].u_port.spill_cut
               note: survivor 98 (control): rtl/qbm_port_buffer.sv:141: 'newest == 4'(i)' stuck at 0, in the logic of u_port2.u_buffer.abort
   partition:  mutants all 93.333 %, 28 of 30; control 95 %, 19 of 20; survivors 7, 25 and 93

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-21, mutants-20 and mutants-21
     - bench-22, mutants-22 and mutants-23
   * - listed runs
     - 12 of 12
     - 12 of 12
   * - walltime of the twelve runs
     - 44.7 s beside an 8-thread router run
     - 26.6 s beside an 8-thread router run
   * - mutants caught, top (all, control)
     - 96.7%, 95%
     - 96.7%, 90%
   * - mutants caught, partition (all, control)
     - 93.3%, 90%
     - 93.3%, 95%

The partition's survivor 96 is caught, and its survivors are the three
that the equivalence proofs cover (proofs-1). The top's survivor 98 lives
on, although the burst phase checks every port's own cut: the mutant leaves
the cut entry's last and end marks alone and drops only its abort mark, in
port 2. Survivor 95 is new to this draw: it makes the top cut a spill
packet whose word aside is already its last word, a case that no run
reaches. Both need better tests, which the next section adds.

Survivors 95 and 98
-------------------

Port 2's own cut is reached in the burst phase, and a cut without
``spill_abort`` already fails there: the bench fails four times with the
mutation applied to all 16 entries of port 2's buffer. The drawn mutant
breaks the comparison of one entry, since each ``newest == 4'(i)`` is a cell
of its own after synthesis, and port 2's own cuts in the burst fell on
entries 15, 1, 4, 5 and 11 only. With entry 0 alone mutated on port 2, the
old bench passes. Which entry the draw broke is inferred from these runs,
since the mutant's description does not name it. Two phases were added to
``spill``:

* Own cuts on every buffer entry (7b10786): in each of 16 rounds every port
  sends 16 one-beat on-chip packets, a 512-byte on-chip packet and a
  64-byte spill packet that the port cuts at its start beat, then idles for
  60 cycles so that the top does not cut the packet first. A round stores
  33 beats, so the cut moves one entry a round. The bench finds each cut's
  entry from the beats stored before it and checks that every port cuts on
  all 16 entries, each cut ending on a 32-byte beat with ``spill_eop`` and
  ``spill_abort`` on its last half.
* Last word aside (e4b9275): with ``spill_ready`` low, each port in turn
  fills its lane's three half buffers, then sends a 72-byte spill packet
  whose last word waits aside, a 72-byte on-chip packet, a 256-byte spill
  packet that brings the port short of credit and a 64-byte spill packet.
  The 72-byte packet must come out whole, the two behind it must be shed
  whole, ``SPILL_TRUNCATIONS`` must rise by exactly 2 and the queue's
  admission drops must stay, and a packet after ``spill_ready`` rises must
  come out whole.

.. code-block:: text

   mutant 98 on port 2, entry 0: own cuts on every buffer entry: packet 2.208 (queue 17, 64 bytes) ends after 32 bytes without spill_abort
   (each of the 16 entries alone fails with exactly one own-cut error)
   mutant 95 on port 3: last word aside: packet 3.411 (queue 25, 72 bytes), whose last word waited aside, is cut after 80 bytes, not whole

``make ci`` in a clean clone of 238db5b (``mutants-24``, ``mutants-25``):

.. code-block:: text

   top:        mutants all 96.667 %, 29 of 30 caught; control 100 %, 20 of 20; survivor 24
   bench walltime of the twelve runs: 31.4 s beside the top's sign-off checks and the mutants' own runs

The ``spill`` run grew by 9,021 cycles. The entry phase is tuned to the
present link and lane timing (16 one-beat packets, 60 idle cycles), so a
correct change there could make it fail, loudly. Its lead-in round is left
uncounted because its spill packets were sometimes cut again at the top,
for a reason not found. The aside phase relies on a lane holding exactly
four halves and covers only a last word that is not also the packet's
first. Checks added and never seen to fail: the shed packets coming out,
the packet after the stall not whole, the admission drops, both phases'
``SPILL_TRUNCATIONS`` checks, the ``FREE_COUNT`` check after the rounds, and
the count of entries that the cuts fell on (while the phase was written,
only its "cut 15 of 16 on a beat" form was seen to fail).
