Top placement on the registered bank words
==========================================

Runs ``place-top-6`` to ``place-top-9`` took the top through placement on
the RTL of commit 2c16a2f, which registers each port's bank word in the
spine (synthesis ``synth-top-3``: 205,966 cells, 27,943 um2 before scan,
40,271 flops, 970 clock gates). The floorplan is the one described in
``place-top-1``, with the spine 1.62 um wider for the new registers, so the
die is 374.22 x 570 um. ``place-top-7`` added a repeater on every wire over
150 um in ``repair_design``. ``place-top-9`` ran the same top scripts again
after the scan stage began to keep the flops of one clock gate together in
each chain and to take its placement options from the settings. Timing is at
SS with scan flops, clock gates, 5% derates (10% on the macros), the locked
uncertainty and ideal clocks, with placement parasitics.

.. code-block:: text

   floorplan: die 374.22 x 570.00 um
   floorplan: 2248 ports to partition pins buffered
   floorplan: 76 clock group flops and gates fixed at their points of use
   floorplan: 640 pass-through flops fixed in the bands
   scan: 40257 flops swapped, 10 kept out
   place: cells 257638, cell area 36408.7 um2, macro area 107780.5 um2
   place: core 213092.1 um2, utilization 67.7%
   place: worst setup slack -589.1 ps, total negative slack -3411207.2 ps

The utilization of 67.7% counts the partitions and memories. The cells take
44.9% of the free rows (``scripts/check_floorplan.tcl``, limit 70%), which
passed with 32 chains of at most 1,351 flops and every scan flop chained.

Timing by clock
---------------

The figures come from ``flow/scripts/top_modes.tcl`` (``make
check-modes-top``), which reads the SDC as sign-off does in each mode. In
func both test pins are held at 0. The goal is a miss of at most 5% of each
period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Goal (ps)
     - place-top-6 (ps)
     - place-top-7 (ps)
     - place-top-9 (ps)
     - Total, place-top-9 (ps)
     - Failing endpoints, place-top-9
   * - ``clk_core``
     - -44.4
     - -763.4
     - -668.7
     - -589.1
     - -3,314,219.1
     - 10,150 of 73,922
   * - ``clk_half``
     - -88.9
     - +229.7
     - +311.2
     - +322.3
     - 0
     - 0 of 165
   * - ``clk_qtr``
     - -177.8
     - -624.0
     - -603.7
     - -454.7
     - -96,988.2
     - 494 of 7,820
   * - ``clk_thru``
     - -50.0
     - +73.1
     - +60.8
     - +60.8
     - 0
     - 0 of 1,601
   * - ``pclk``
     - -500.0
     - +5,120.2
     - +5,118.9
     - +5,118.9
     - 0
     - 0 of 2,287

In shift every clock has at least 4,496 ps of slack. ``clk_half``,
``clk_thru`` and ``pclk`` meet their goals, ``clk_core`` and ``clk_qtr``
miss them. ``clk_half`` includes the ``portN_ready`` pins, timed over a
whole ``clk_half`` cycle from the ``rst_out_n`` registers of the clock groups
by the multicycle paths of the constraints. The flow's own timing, with the
test pins free, has the same worst slack.

Registers without a clock
-------------------------

Every one of the 40,271 register clock pins is reached by a rising clock
edge in func and in shift. The check fails, as it must, on
``tests/cases/quillwort_bm_test_pins_held.sdc``, which holds both test pins
at 1:

.. code-block:: text

   modes: func, 0 of 40271 register clock pins without a clock
   modes: shift, 0 of 40271 register clock pins without a clock
   modes: shift, 37533 of 40271 register clock pins without a clock: {g_bank[0].u_bank/read_addr_q[0]$_DFFE_PP_} ...
   modes: FAIL, 37533 registers without a clock in shift

``check_setup`` reports 1,267 unconstrained endpoints in both modes. They
are the pins and registers next to the partitions, which have a LEF and no
Liberty yet, so no path crosses them.

Sign-off's early runs
---------------------

``signoff run signoff/quillwort_bm.toml --early`` on the databases of
``place-top-6``, ``place-top-7`` and ``place-top-9`` (runs ``early-top-1``
to ``early-top-3``) ended ``SIGNOFF PARTIAL``, with lock, placement (taps),
exceptions, sdc and constrained passed in both modes. They matched the four
multicycle paths to the ``rst_out_n`` registers of ``u_cg_port0`` to
``u_cg_port7`` and ``u_cg_south`` and ask for their proof, which is the
assertion in ``qbm_clock_group``. An early run judges no slack, so it gives
no figure to compare with the flow's. Its notes:

.. code-block:: text

   note: 40 scan pins have no driver yet, which only an early run allows: scan_out[0], scan_out[10], scan_out[11] and 37 more
   note: there is no Liberty yet for qbm_port (build/qbm_port/qbm_port_SS.lib), so its paths, unconstrained endpoints and unclocked registers were not judged

Worst paths by cause
--------------------

Each row is the worst endpoint of one group of failing endpoints in the
flow's timing of ``place-top-9``. The wire share counts the wire arcs only.
The repeaters that placement added on long wires are counted as cells.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 8 40

   * - From, to
     - Slack (ps)
     - Stages
     - Wire share
     - Cause
   * - ingress ``head_q`` of a port, ``link_cells``
     - -589.1
     - 32
     - 28%
     - logic depth and fanout: link request, round-robin link grant over the
       eight ports and the select of the winner's fields in one cycle
       (8,324 ingress endpoints)
   * - ingress ``spare_valid``, a port's clock gate enable
     - -527.1
     - 31
     - 8%
     - logic depth: free-id refill round robin (415 endpoints)
   * - ``u_cg_north/rst_n``, estimator flops
     - -454.7
     - 16
     - 28%
     - reset tree over the estimator, which the placer puts in the west of
       the spine (64 to 467 um in y in ``place-top-6``), not in the north
       band (1,028 endpoints, all ``clk_qtr``)
   * - last flop of a top chain, ``scan_out[40]``
     - -454.2
     - 19
     - 28%
     - distance: chain end at the east edge, pin on the north edge over the
       stack
   * - ``u_cg_bank/rst_n``, ``deq_valid`` and ``deq_req_ready``
     - -436.9
     - 12
     - 18%
     - reset fanout of the bank field ahead of the pin gate, against an
       output delay of 445 ps
   * - dequeue ``deq_claim``, arbiter ``grant_valid``
     - -342.5
     - 22
     - 7%
     - logic depth: claim, late match and grant in one cycle (71 endpoints)
   * - estimator ``pop_queue``, ``pop_count``
     - -329.4
     - 18
     - 3%
     - logic depth and fanout: the 64-way decode through seven BUFx2 and
       the increment (573 endpoints)
   * - ``u_cg_spine/rst_n``, ingress flops
     - -320.0
     - 17
     - 24%
     - reset tree over the spine (104 endpoints)
   * - ingress ``in_spill``, spill ``open_packets``
     - -202.3
     - 22
     - 7%
     - logic depth: count of open spill packets over eight ports

The paths from the clock generator to the clock groups (-350 ps at worst in
``place-top-6``, 47% wire) met from ``place-top-7`` on, where the long wires
got repeaters. The bank write paths of ``place-top-5`` (-662.6 ps) are gone
with the registered bank word. ``place-top-7`` also showed a path from the
free list's ``pop_left`` to a port's ``bank_slot`` (-648.6 ps, 33 stages, 3%
wire), which did not fail in ``place-top-9``.

The reset trees, the chain ends and the ``deq_*`` gates are not a matter of
logic depth, but placement does not close them either. On a scratch copy of
``place-top-6``, with the other failing endpoints set false (a diagnosis
only, in no project file), the worst-endpoint repair brought them to -270 ps
(``u_cg_north``), -295 ps (``u_cg_spine``), -249 ps (``u_cg_bank`` and
``deq_valid``), -225 ps (clock generator) and -290 ps (``scan_out``).

An attempt to fence the estimator and the APB into the north band and the
spill into the south band (``place-top-8``, exclusive regions) stopped in
global placement with ``GPL-0304`` (RePlAce diverged at its first iteration)
and was taken out.

RTL paths that need a register
------------------------------

Delays are in ps at SS from ``place-top-9`` (the credit path from
``place-top-7``), summed over the cells of each step and their input wires.
Each path needs a pipeline stage or a result computed a cycle ahead.

Ingress link grant to the link fields
(``u_ingress/g_port[6].u_port/head_q[1]$_SDFFE_PN0P_`` to
``u_ingress/link_cells[4]$_DFFE_PP_``, required 834.6, slack -589.1, 32
stages, cells 1,026 and wires 398):

.. code-block:: text

   head_q clock to output and fanout buffers                175
   head cell complete, link request (10 gates)              250
   to the ingress link arbiter, 2 repeaters                 154
   round-robin pick and link_gnt (4 gates)                  161
   winner select fanout to the field muxes (12 buffers)     386
   field mux and load (3 cells)                             293

The same request and grant feed the credit count
(``u_ingress/g_port[6].u_port/head_q[1]$_SDFFE_PN0P_`` to
``u_ingress/g_port[6].u_port/credit_owed[4]$_SDFF_PN0_`` in ``place-top-7``,
required 840.7, slack -668.7, 38 stages, cells 1,371 and wires 138):

.. code-block:: text

   head_q clock to output and fanout buffers                122
   head cell complete, link request (12 gates)              412
   to the ingress link arbiter, 2 repeaters                 146
   round-robin pick and link_gnt (5 gates)                  189
   back to the port, 3 repeaters                            128
   head_release and the credit_owed sum (17 gates)          511

Free-id refill to a clock gate enable
(``u_ingress/g_port[1].u_port/spare_valid$_SDFFE_PN0P_`` to the ``ENA`` of
``u_ingress/g_port[7].u_port/_23681_``, required 802.3, slack -527.1, 31
stages, cells 1,226 and wires 103):

.. code-block:: text

   spare_valid clock to output                               61
   fanout to the refill pick, 5 repeaters                   187
   refill pick over the ports (7 gates)                     284
   to port 7, 3 repeaters                                   169
   spare load in the port to the gate enable (14 cells)     626

Bank arbiter claim to grant (``u_dequeue/deq_claim[5]$_SDFF_PN0_`` to
``u_ingress/u_arbiter/grant_valid[6]$_SDFF_PN0_``, required 833.2, slack
-342.5, 22 stages, cells 1,088 and wires 87):

.. code-block:: text

   deq_claim clock to output and inverter                   141
   from the bank field to the arbiter, 3 repeaters          178
   kept and late matches, pick and grant (16 gates)         856

Estimator pop counters (``u_estimator/pop_queue[0]$_SDFF_PN0_`` to
``u_estimator/pop_count[27][7]$_SDFFCE_PN0P_``, required 841.1, slack
-329.4, 18 stages, cells 1,138 and wires 32):

.. code-block:: text

   pop_queue clock to output                                119
   decode fanout, INV and six BUFx2                         569
   queue match and increment (8 gates)                      364
   load enable and reset (2 gates)                          119

Spill open-packet count (``u_ingress/g_port[1].u_port/in_spill$_DFFE_PP_``
to ``u_spill/open_packets[5]$_SDFF_PN0_``, required 836.0, slack -202.3, 22
stages, cells 967 and wires 71):

.. code-block:: text

   in_spill clock to output                                 137
   new spill packet in the port (6 cells)                   314
   to the spill unit, 5 repeaters and an inverter           225
   count over the ports and update (11 gates)               358

Picture
-------

``doc/images/quillwort_bm_place.png`` shows ``place-top-9``. It was drawn
by ``scripts/layout_png.py`` from a DEF that ``write_def`` took from the
placed database, with the technology, cell, memory and partition LEFs.

Not run
-------

Clock trees, routing and every later stage, hold, the fast corner and IR
drop. The partitions have no Liberty view at the top, so no path into or out
of them is timed here. The top's cell count (205,966 before scan) is above
the size bar of 57,000, as recorded in signoff/pending.
