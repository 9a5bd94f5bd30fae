The bench on the spill cut repair
=================================

Run ``bench-23`` is the bench of commit 03e95ba (the spill cut rule of
ec9cec8 and the new spill phases) built with Verilator at -O0 and run from
the project root, the 12 listed runs and the unlisted ``spill_stall`` and
``line_rate_long``: all 14 pass. The walltime figures come from an -Os
build of commit 18074eb, whose ``line_rate`` had 8,000-cycle windows where
03e95ba has 6,000 for the 155 and 77 Gb/s loads, run seven at a time
beside the top's router and a CI dry run.

.. code-block:: text

   spill two ports at a time, SPILL_LOW 0xD0 (reset value): 306 spill packets sent, 306 whole, 0 cut short, 0 discarded whole, 0 dropped
   spill from two queues in ten, SPILL_LOW 0xD0 (reset value): 212 spill packets sent, 195 whole, 16 cut short, 0 discarded whole, 1 dropped
   spill from two queues in ten, SPILL_LOW 0xD0 (reset value): cut packets by most ports inside spill packets meanwhile, 0 to 2/3/4/5 or more: 0/0/10/6
   spill from one queue in ten, SPILL_LOW 0xD0 (reset value): 106 spill packets sent, 105 whole, 1 cut short, 0 discarded whole, 0 dropped
   spill two ports at a time, SPILL_LOW 0xFF: 327 spill packets sent, 327 whole, 0 cut short, 0 discarded whole, 0 dropped
   spill from two queues in ten, SPILL_LOW 0xFF: 200 spill packets sent, 183 whole, 17 cut short, 0 discarded whole, 0 dropped
   spill from two queues in ten, SPILL_LOW 0xFF: cut packets by most ports inside spill packets meanwhile, 0 to 2/3/4/5 or more: 0/3/5/9
   late packet after a cut: packet 0.61 (queue 1, 1024 bytes) cut after 208 bytes, packet 0.62 (queue 1, 64 bytes) whole after 64 bytes

.. list-table::
   :header-rows: 1

   * - Phase of ``line_rate``, at -O0
     - RTL before the repair (``qbm_ingress_port.sv`` of 58b70ca)
     - ec9cec8
   * - two ports at a time, 0xD0 and 0xFF (cut / sent)
     - 2 / 306 and 5 / 327, fails
     - 0 / 306 and 0 / 327, passes
   * - two spilling queues of ten, 0xD0 and 0xFF
     - 71 / 212 and 71 / 200, many with at most one or two ports in spill packets, fails
     - 16 / 212 and 17 / 200, each with three or more, passes
   * - one spilling queue of ten, 0xD0
     - 14 / 106, fails
     - 1 / 106, passes
   * - listed runs together, ``make sim``'s optimised build
     - 31.3 s (bench-22's bench)
     - 35.1 s on 972eb77, the bench of 03e95ba (``line_rate`` 9.5 s); 43.6 and 47.6 s on 18074eb under heavier load

The RTL before the repair was built from a copy of the tree outside the
repository with its old ``qbm_ingress_port.sv``; ``line_rate`` then ends
with 53 bench errors. The late-packet round of ``spill`` passes on that RTL
and failed on two altered copies of it (the shed state cleared only at a
lane grant or at a cell's first word). The listed runs take 35.1 s together on
``scripts/run_bench.py`` at a load average of about 3, under the 40 s
target; a heavier load can take them past it.
