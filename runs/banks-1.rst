Eleven banks against twelve
===========================

Run ``banks-1`` (commit 25b2171 with ``NUM_BANKS`` set to 11 in a scratch
copy) built the testbench at 11 banks and ran all twelve runs, then ran
``line_rate`` and ``port_gbps`` at 11 and at 12 banks with a scratch monitor
of the highest level of each partition's 16-beat buffer. Neither the monitor
nor the 11-bank setting was kept.

.. code-block:: text

   banks 11: 10 passed, 2 failed (epoch: the new switching rule, the
             bench not yet updated; protocol: CONFIG reads 0001600b,
             the bench expects the 12-bank value 0001800c)
   banks 11: workload cells_per_cycle 1.0000, port_gbps 135.69
   banks 12: workload cells_per_cycle 0.9995, port_gbps 132.45

   line_rate, highest buffer level by port
   banks 11: 12 13 12 12 13 10 11 12
   banks 12: 12 11 10 11 10 11 11  9

A partition's ``ready`` falls once its buffer level and the beats still in
flight reach 16, so at a level of 13 three beats in flight are enough. At 11
banks two ports reach 13 and the run passes with no margin. At 12 banks the
fullest buffer stays at 12. The bank count stays at 12. The workload figure of 1.0000 at 11
banks is not a gain of throughput: over a longer window of 16,384 cycles at 12
banks the block enqueued and dequeued exactly 16,384 cells (scratch run of
the workload with a longer window), so the shortfall of two cells in the
4,096-cycle window comes from cells in flight at the window's edges.
