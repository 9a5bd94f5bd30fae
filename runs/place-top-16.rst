Top placement on a new machine
==============================

Run ``place-top-16`` rebuilt the top from a clean build folder through
``make place-top THREADS=6`` on the RTL of commit fb90dc4, which differs
from that of ``place-top-13`` only in the assertions. The scan stage removes the
buffers that synthesis left on the tied ``scan_out`` pins, as it has since
``place-top-15``.

.. code-block:: text

   place: cells 257748, cell area 36458.1 um2, macro area 107780.5 um2
   place: core 213707.1 um2, utilization 67.5%
   place: worst setup slack -277.8 ps, total negative slack -573025.9 ps

Setup repair started from -702.7 ps and reached -198.0 ps before
legalization, which cost the last 80 ps. The 6,108 failing endpoints are all
on ``clk_core`` and all in the ingress. Grouped by endpoint and startpoint
register:

.. code-block:: text

   endpoints  worst (ps)  endpoint <- startpoint
     609   -154.4  g_port[].u_port/slot_bank[]     <- u_free_list/free_empty
     540   -180.7  g_port[].u_port/out_data[]      <- u_arbiter/grant_bank[]
     415   -193.6  g_port[].u_port/bank_slot[]     <- u_free_list/free_empty
     329   -191.2  g_port[].u_port/cell_written[]  <- u_arbiter/grant_bank[]
     290   -117.8  g_port[].u_port/cell_id[]       <- u_free_list/free_empty
     273   -203.5  g_port[].u_port/bank_slot[]     <- u_ingress/spare_load[]
     197   -181.7  g_port[].u_port/out_data[]      <- u_arbiter/bank_wr_select[]
      93   -199.7  u_arbiter/early_q[]             <- g_port[].u_port/start[]
      84   -204.2  u_arbiter/early_pointer_q[]     <- g_port[].u_port/start[]
      48   -277.8  u_ingress/lane_data[]           <- u_ingress/sent_port[]

The groups are those of ``place-top-13``, 20 to 120 ps better, and one new
worst: the spill lanes' word register, which selects one of the eight
ports' registered words by a binary port number, so the decoded select fans
out to 1,024 mux inputs over the 490 um of the spine before the data arrive.
The eight ingress ports (123,094 cells at synthesis) spread over the height
of the spine beside their partitions, as in ``place-top-13``, so they
cannot all sit beside the arbiter and the free list, and each of these paths carries up to 250 um of
wire in the same cycle as its logic. The difference of 39 ps from
``place-top-13`` on the same RTL comes from the thread count and the placer,
not from a change of design.
