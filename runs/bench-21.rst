The bench on the mended RTL
===========================

Two faults found by directed runs at the pins changed the top's RTL: spill
words held up on-chip words at the top, so ``portP_ready`` fell under a
stalled or oversubscribed spill port, and core reads across a short core
reset or after an ``rst_apb_n`` returned stale data without ``pslverr``
(design review, M6 and M7). This record covers the bench and the function
checks on the mended RTL and the new bench (commits a02be1f, aa70806 and
c6780d6), run as ``make ci`` does in a clean clone beside the partition's
third ECO round at 8 threads.

New checks, before and after
----------------------------

Each new phase was first run on the RTL before the mends, where it fails:

.. code-block:: text

   default SPILL_LOW, 1 port: only 45 of 85 packets spilled whole (0 cut, 40 dropped)
   stalled spill port, SPILL_LOW 0xFF: portP_ready low in 8889 watched clk_half cycles
   oversubscribed spill lanes, SPILL_LOW 0xFF: portP_ready low in 1404 watched clk_half cycles
   read after rise: 2 reads of QUEUE_STATUS, rst_core_n low 4.0 ns, FREE_COUNT setup 6.7 ns after the rise: FREE_COUNT returned 0 without pslverr
   read after rst_apb_n: QUEUE_STATUS cut 13.5 ns into its access phase, FREE_COUNT set up 7.5 ns after the rise returned 0, pslverr 0

On the mended RTL all twelve listed runs pass, and so does the unlisted
``spill_stall``. One port of 72-byte packets at line rate into a spilling
queue used to lose packets even with ``SPILL_LOW`` at 0xFF: in a throwaway
probe of 8,000 cycles (not committed) the RTL before the mends cut 545 of
960 packets, because with two half buffers a lane a lone port left every
second ``clk_qtr`` take empty. With three half buffers and the lane kept
for the next cell, none was cut, and the port's words at the top never
passed 4.

Function checks
---------------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1468 s
         note: survivor 24 (all): rtl/qbm_multiplier.sv:38: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of u_estimator.u_spill_multiplier.low_high
         note: survivor 98 (control): rtl/qbm_port_buffer.sv:141: 'newest == 4'(i)' stuck at 0, in the logic of u_port2.u_buffer.abort

.. list-table::
   :header-rows: 1

   * - Figure
     - before (bench-20, mutants-19 and mutants-16)
     - now (bench-21, mutants-20 and mutants-21)
   * - listed runs
     - 12 of 12
     - 12 of 12
   * - walltime of the twelve runs
     - 29.7 s beside other jobs
     - 44.7 s beside an 8-thread router run; 20.1 s in an earlier build beside lighter jobs
   * - mutants caught, top (all, control)
     - 96.7%, 100%
     - 96.7%, 95%
   * - mutants caught, partition (all, control)
     - 93.3%, 95%
     - 93.3%, 90%

The partition's survivors are 7, 25 and 93, proved equivalent before
(proofs-1), and 96, new: ``rtl/qbm_port_buffer.sv:122``, ``write`` stuck
at 1 in the byte count's write, which writes the free entry's count with
no beat to store and shows only once the buffer is full and that entry is
the head. The stalled rounds that filled the partition buffer to 16 beats
are gone with the top's shedding, which keeps it from filling.

Survivor 24 of the top was proved equivalent before (proofs-1). Survivor 98 is new: it
breaks the marking of a port's own spill cut in port 2, and the bench
reaches the port's cut only on port 0 (``spill``, the burst phase, on 10 of
its 16 buffer entries), so it needs a better test, which this record does
not have. The bench's walltime beside the router is over the 40 s that the
sign-off's help asks for, though the check passed; the runs that grew are
``reset_alone`` (8.4 s), ``spill`` (7.4 s), ``protocol`` (7.3 s),
``reset_min`` (5.4 s) and ``line_rate`` (5.2 s).

Not run: coverage, gate-level runs and the partition's other sign-off
checks with the new top RTL in the bench.
