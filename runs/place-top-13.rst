Top placement on the pipelined RTL
==================================

Runs ``place-top-13`` to ``place-top-15`` took the top through placement on
the RTL of commit 811bbab, which pipelines the long paths found in
``place-top-9`` and ``place-top-12``. The floorplan is that of
``place-top-1``. Timing is at SS with scan flops, clock gates, 5% derates
(10% on the macros), the locked uncertainty and ideal clocks, with
placement parasitics, read by ``flow/scripts/top_modes.tcl`` in each mode.

.. code-block:: text

   floorplan: die 374.76 x 570.00 um
   scan: 40974 flops swapped, 10 kept out
   place: cells 255790, cell area 36385.2 um2, macro area 107780.5 um2
   place: worst setup slack -316.6 ps, total negative slack -745968.5 ps

Timing by clock
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Goal (ps)
     - place-top-12 (ps)
     - place-top-13 (ps)
     - Failing endpoints, place-top-13
   * - ``clk_core``
     - -44.4
     - -456.9
     - -316.6
     - 6,412 of 75,230
   * - ``clk_half``
     - -88.9
     - +255.6
     - +425.7
     - 0 of 165
   * - ``clk_qtr``
     - -177.8
     - -420.5
     - +109.4
     - 0 of 7,948
   * - ``clk_thru``
     - -50.0
     - +121.3
     - +195.7
     - 0 of 1,601
   * - ``pclk``
     - -500.0
     - not read
     - +5,184.8
     - 0 of 2,287

Every register has a clock in both modes, and shift is met on every clock
(``clk_core`` +4,477.1 ps). ``check_setup`` lists 1,267 unconstrained
endpoints, the partitions' pins, since the partition is read as its
abstract alone.

The reset copies, the registered spill events and the estimator's one-hot
pop cleared ``clk_qtr`` and the estimator. What remains on ``clk_core`` is
the ingress, grouped here by endpoint and startpoint register:

.. code-block:: text

   endpoints  worst (ps)  endpoint <- startpoint
     826   -223.0  g_port[].u_port/out_data[]      <- u_arbiter/grant_bank[]
     501   -238.2  g_port[].u_port/bank_slot[]     <- u_free_list/free_empty
     459   -198.0  g_port[].u_port/slot_bank[]     <- u_free_list/free_empty
     387   -177.0  g_port[].u_port/slot_bank[]     <- g_port[].u_port/in_sop
     341   -233.3  g_port[].u_port/bank_slot[]     <- u_arbiter/grant_bank[]
      95   -316.6  u_arbiter/early_q[]             <- g_port[].u_port/start[]

Each of these paths runs from one ingress port through the bank arbiter,
the free list or the spare refill, all in the middle of the spine, and back
into the slot logic of a port up to 270 um away (port 0 is placed at y = 37
um, port 7 at y = 525 um, the arbiter's centre at y = 301 um), with 15 to 20
gates of slot update and oldest-word search in the same cycle. The
``in_sop`` paths stay inside one port and miss by 177 ps on their depth
alone.

Chain ends
----------

In ``place-top-12`` the chains ended at the east edge of their bands, and
``scan_out[40]`` missed its func budget of 10% of the cycle by 362.7 ps. The
scan stage now ends each chain on the side of its ports
(``scan_port_side``, west at the top, east in the partition). The
worst ``scan_out`` path of ``place-top-13`` still missed by 182.3 ps: the
buffer that synthesis left on each tied ``scan_out`` was placed with nothing
to pull it, at (177, 65) um for a flop at (176, 479) um and a pin at (134,
570) um. The scan stage now removes that buffer, and the place stage
buffers the port. In ``place-top-15`` no ``scan_out`` path fails.

Runs that were not kept
-----------------------

``place-top-14`` repaired every violating endpoint at placement
(``place_repair_options`` empty) on the scan database of ``place-top-13``.
The repair ran 33 minutes, against 8, and stopped at 2,700 iterations:

.. code-block:: text

   final | 79 | 3910 | 409 | 2 | 180 | +0.0% | -246.949 | -219224.7 | -685247.5 | 6259
   place: worst setup slack -265.6 ps, total negative slack -706827.9 ps

It gained 51 ps of worst slack and 5% of the total, and the groups above
stayed within 35 ps of their ``place-top-13`` figures, so it was not kept.

``place-top-15`` gave each ingress port its own register copy of
``free_empty``, of the spill lanes' space flags and of its grant, so that
each copy could be placed on the way to its port. Synthesis merged the grant
copies into ``bank_wr_select``, which holds the same bits, and the run
came out at -338.9 ps and -1,022,180.6 ps total, with the same groups 30 to 80
ps worse. The copies were taken out again.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Worst (ps)
     - Total (ns)
     - Place stage
   * - place-top-13
     - 811bbab, chains end at their ports
     - 255,790
     - -316.6
     - -746.0
     - 29 min
   * - place-top-14
     - full repair
     - 255,878
     - -265.6
     - -706.8
     - 54 min
   * - place-top-15
     - register copies, tied scan buffers removed
     - 256,150
     - -338.9
     - -1,022.2
     - 30 min

The top's placed timing is therefore still 272 ps short of the 5% goal on
``clk_core``. The remaining paths need a change in the ingress port's slot
logic or in the arbiter loop, not in the flow.
