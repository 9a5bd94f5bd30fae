Top placement with write slots beside the banks
===============================================

Runs ``place-top-19`` to ``place-top-22`` placed the top (``make place-top
THREADS=4``) on an ingress rebuilt around one write slot for each port at
every bank. The RTL stood in a working tree on top of commit 4440c16 and was
not committed. The design is described in the specification (*Specification*,
section Ingress buffer and bank writes). In short:

- each port keeps a 12-word FIFO in the spine and issues one word a cycle, in
  order, into its slot at the word's bank, so no port searches its buffer
- each bank holds one slot for each of the eight ports and writes one waiting
  slot a cycle, round-robin, unless the dequeue reads it, so no arbiter
  matches ports to banks and the dequeue's claims reach no port
- the bank returns a registered ``written`` pulse, the spare id and the link
  and lane grants go back to the ports from registers, the link arbiter picks
  from a registered copy of the ports' offers, and the spill lanes take the
  owner's word through a registered one-hot select
- a credit returns as its word leaves the FIFO, and the first word's credit
  when its cell is released, which gives a loop of 5 cycles instead of 6

The bank-write cycle model (``model/arbiter_cycle_model.py --slots``) never
fills a partition with paced sources at 72 or 1,500 bytes, and back to back
at 1,500 bytes its fullest partition holds 18 words, against 24 for the
earlier pipelined arbiter in the same model.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Flops
     - ``u_ingress``
     - One ``qbm_bank``
     - clk_core slack, synthesis only
   * - synth-top-2 (old ingress)
     - 207,222
     - 40,598
     - 123,094
     - about 2,850
     - not measured
   * - synth-top-5, place-top-19
     - 185,570
     - 51,648
     - 77,390
     - 3,468
     - +278.8 ps
   * - synth-top-6, place-top-20
     - 169,732
     - 52,713
     - 61,563
     - 3,468
     - +271.8 ps
   * - synth-top-7, place-top-21
     - 170,715
     - 52,725
     - 62,386
     - 3,468
     - +278.8 ps
   * - synth-top-8, place-top-22 (not kept)
     - 170,658
     - 53,157
     - 62,589
     - 3,468
     - not measured

The synthesis-only slack is that of the synthesized netlist read with the
top's SDC at SS, with ideal clocks and no wires. The partitions are black
boxes there with no timing arcs, so the paths to and from their pins are not
in that figure, and it is not comparable with the figure that ``synth-top-4``
records. The top holds more flops
than before, because the 96 slots (13,152 flops) sit beside the banks while
the FIFO keeps its 12 words a port. It has fewer cells, because the search
for each bank's oldest word and its 12:1 selects are gone.

First placement
---------------

.. code-block:: text

   floorplan: die 364.50 x 570.00 um
   floorplan: spine x 181.50 to 243.06 for 16332 um2 of cells, bank field to 353.94, east zone to 364.50 for 1246 um2
   place: cells 238213, cell area 36633.1 um2, macro area 113118.0 um2
   place: worst setup slack -187.5 ps, total negative slack -21640.3 ps

Setup repair started from -521.8 ps and stopped at -187.4 ps on the worst
endpoint, with 635 of 1,116 endpoints still failing. The 720 failing
endpoints after legalization, grouped by endpoint and startpoint register:

.. code-block:: text

   endpoints  worst (ps)  endpoint <- startpoint
     189    -67.9  u_estimator/pop_count[][]              <- u_estimator/pop_hit[]
     119    -76.2  deq_data[] (output)                    <- u_dequeue/deq_data[]
     103    -72.5  g_port[].u_port/spill_data[]           <- g_port[].u_port/fifo_rd[]
     102    -72.4  g_port[].u_port/issue_data[]           <- g_port[].u_port/fifo_rd[]
      69    -36.1  u_link/u_free_list/*                   <- g_port[].u_port/spare_used
      56   -187.5  u_ingress/link_*                       <- u_ingress/link_gnt[]
      26    -88.0  u_estimator/finished_*                 <- u_estimator/rst_n
      22    -69.0  u_link next-table read address, pop_*  <- u_link queue-state flops
      11    -18.9  u_dequeue/ln_data[]                    <- g_bank[].u_bank/upper_q
       8    -75.2  u_link/stat_count[]                    <- u_apb_bridge/stat_addr[]
      13            six smaller groups, none below -48.0

The worst group is the link request arbiter's mask. The registered link
grant that tells a port of its grant also kept the arbiter from granting the
same port twice, so the placer put it beside the ports and its path back
through the pick and the 8:1 offer select carried the spine. The mask now
comes from ``link_port``, which stays beside the link manager. The FIFO head
was read through a binary pointer, decoded and fanned out to 170 bits, and
is now read through a one-hot pointer. The spare refill took the ports'
registered ``spare_used`` straight into the free list's take, and now clears
its count a cycle later, which the binding of ids at the FIFO's input hides.

The other groups are outside the ingress. Repair spent its effort on the
worst endpoint and left their buffer chains as global placement made them
(the next-table read address goes through five BUFx2 stages of fanout 10),
so they were judged again after the ingress fixes.

Second placement
----------------

.. code-block:: text

   place: cells 223241, cell area 36130.9 um2, macro area 113118.0 um2
   place: core 206327.3 um2, utilization 72.3%
   place: worst setup slack -138.5 ps, total negative slack -14299.4 ps

Setup repair went from -446.9 ps to -132.2 ps with 371 of 2,095 endpoints
still failing, and again stopped on the link arbiter. The 535 failing
endpoints after legalization:

.. code-block:: text

   endpoints  worst (ps)  endpoint <- startpoint
     231    -53.8  u_link/head_meta, head_id, at_sop       <- u_link/pop_id[]
     111    -41.7  u_estimator/pop_count[][]               <- u_estimator/sweep_queue[], pop_count
      80    -48.7  deq_data[] (output)                     <- u_dequeue/deq_data[]
      60   -138.5  u_ingress/link_*                        <- g_port[].u_port/offer_valid
       9    -89.8  u_link next-table read address, pop_*   <- u_link queue-state flops
       9    -85.2  g_bank[].u_bank macro write data        <- g_bank[].u_bank/u_arbiter/select_q[]
       7    -43.6  u_link/stat_count[]                     <- u_apb_bridge/stat_addr[]
       7    -39.7  u_estimator/finished_*                  <- u_estimator/rst_n
      11    -40.3  g_port[].u_port/credit_owed, count_q, offer_*, aborts_seen <- head_q
       2    -93.0  g_port[].u_port/issue_bank[]            <- g_port[].u_port/fifo_rd[]
       8            six smaller groups, none below -33.6

The mask is fixed, and the worst path is now the pick itself: port 7's
``offer_valid`` crosses the spine into the round-robin pick, whose one-hot
result selects the offer's fields. The pick now works on a registered copy of
``offer_valid`` beside it, while the fields still come straight from the
ports, since a standing offer holds them unchanged. A granted port is passed
over for two cycles instead of one. The issue register's bank bits now take
the slot's own free bit, since the target is one-hot, instead of waiting for
the OR of all twelve.

Three groups are new and lie outside the ingress's own logic: the link
manager's pop loop into the queue-state flops (``pop_id`` into
``head_meta``, ``head_id`` and ``at_sop``, and the next table's read
address), the bank's write data from its slots to the macro pins, and the
dequeue's output pins. They passed in ``place-top-16``, on another floorplan
(the partition outline and the spine's width have changed since, and the
bank field now holds the slots). Their cause was not analysed further.

Third placement
---------------

.. code-block:: text

   place: cells 224305, cell area 36296.0 um2, macro area 113118.0 um2
   place: core 206634.8 um2, utilization 72.3%
   place: worst setup slack -75.3 ps, total negative slack -5923.3 ps

Setup repair went from -303.1 ps to -59.6 ps with 85 of 1,836 endpoints
failing. With the link arbiter's pick moved beside it, repair also reached the
link manager's pop loop and the banks' write data, which now pass the goal.
Of the 325 failing endpoints only 7 miss the goal of -44.4 ps:

.. code-block:: text

   endpoints  worst (ps)  endpoint <- startpoint
       1    -75.3  g_port[0].u_port/credit                 <- g_port[0].u_port/fifo_rd[]
       4    -59.4  u_ingress/link_cells[]                  <- u_ingress/offer_seen[7]
       1    -56.7  u_estimator/snap_want                   <- u_estimator/rst_n
       1    -45.9  u_estimator clock-gate enable           <- u_estimator/sweep_phase_seen

   within the goal, the largest groups:
     153    -38.6  u_estimator/pop_count[][]               <- u_estimator/sweep_phase_seen
      45    -23.4  deq_data[] (output)                     <- u_dequeue/deq_data[]
      10    -30.8  u_estimator/finished_*                  <- u_estimator/rst_n

The credit path is the port's own logic, 14 gates from the FIFO's read
pointer through the head's fields and the choice of what leaves the head to
the credit register, with no long wire. It needs the head's next entry to be
chosen a cycle ahead, or the credit register moved one cycle later, which
lengthens the credit loop to 6. The link arbiter's copy of ``offer_valid``
still selects fields that come from the ports' registers. The estimator's
paths are outside the ingress.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst (ps)
     - Total (ns)
     - Failing endpoints
   * - place-top-16, 4440c16 RTL
     - -277.8
     - -573.0
     - 6,108
   * - place-top-17, retimed ingress
     - -216.3
     - -369.2
     - 4,224
   * - place-top-19, slots beside the banks
     - -187.5
     - -21.6
     - 720
   * - place-top-20, link mask and one-hot FIFO pointer
     - -138.5
     - -14.3
     - 535
   * - place-top-21, registered copy of the link offers' valid bits
     - -75.3
     - -5.9
     - 325 (7 beyond the goal)
   * - place-top-22, copied offer fields (not kept)
     - -300.8
     - -22.9
     - not counted

Run ``place-top-22`` (``make place-top THREADS=4``, synthesis
``synth-top-8``) tried a registered copy of the offers' fields beside the link
arbiter as well. It ended at -300.8 ps (-22.9 ns), with repair stopped on
``link_epoch`` at -296.4 ps, far worse than ``place-top-21``, because the placer pulled the 440 copy flops
toward the ports. The copy was taken out again, so the RTL left in the
working tree is that of ``place-top-21``.

Bench
-----

Run ``bench-10`` (``make sim`` on the RTL of ``place-top-21``) passed all
twelve listed runs in 24.5 s together. The same runs on 4440c16 (a
``make sim`` in the same session, on the same loaded machine) took 29.4 s.

.. list-table::
   :header-rows: 1

   * - Run
     - 4440c16
     - bench-10
   * - ``workload``, ``cells_per_cycle``
     - 0.9990
     - 0.9998
   * - ``port_gbps``
     - 135.39
     - 133.14
   * - worst first-beat latency, every run
     - 8 cycles
     - 8 cycles
   * - cycles, ``workload`` / ``line_rate`` / ``free_low``
     - 19,318 / 10,712 / 17,405
     - 19,812 / 10,712 / 17,383

``port_gbps`` stays above its requirement of 100 but falls 2.25 Gb/s. A trace
of port 6 in that run, on the RTL of ``place-top-20`` less its refill change
(133.58 there), showed that nearly all the cycles in which its FIFO head
waited were first words of cells waiting for a spare id, while the eight
ports together took only 0.48 ids a cycle from the free list in the window. The ports therefore
wait for their own refill, not for the free list. A second spare a port
would cover it, but the interface promises that an idle block reads a
``FREE_COUNT`` of 376 and the bench checks it, so each port keeps one spare,
given to a cell as its first word enters the FIFO.

The unlisted run ``line_rate_long`` passes as in bench-6 (ports 0 at 100.17
and 99.96 Gb/s in its two phases, 24 drops and 7 free aborts). With
``+burst``, which sends above the rate that the interface promises, every
port's ready still falls, for 13 to 48 watched clk_half cycles against 101 to
130 in bench-6.

The unlisted run ``spill_stall`` still fails, with ``port0_ready`` to
``port3_ready`` low for 2,524 to 2,588 watched clk_half cycles (2,517 to
2,581 before). The FIFO keeps its words in order, so an on-chip word waits
behind a stalled spill word as before. A buffer that let it pass would not
be enough either, since the partition sends in order and still holds up to
12 beats of the truncated spill packet ahead of the on-chip packets.

The four-state reset simulation (``make fourstate``) passes on the same RTL,
with no control output unknown in 4,572 samples after a release.

Every new rule of the ingress has an assertion, and each was seen to fail on
a scratch copy of the RTL of ``place-top-21`` broken for it (not kept), while
the same copy unbroken passed ``hazards``:

.. list-table::
   :header-rows: 1

   * - Break
     - Run
     - Assertion that failed
   * - slot refilled as soon as it is issued
     - ``workload``
     - ``qbm_ingress_port``: a released cell has every issued word written,
       and ``freed`` only for a busy slot
   * - write in a cycle in which the bank is read
     - ``workload``
     - ``qbm_bank``: no read meets a write
   * - cell complete without waiting for its slots
     - ``workload``
     - ``qbm_ingress_port``: a released cell has every issued word written
   * - refill ignores the port's spare
     - ``workload``
     - ``qbm_ingress_port``: no spare loaded over a spare
   * - link pick without the two-cycle pass
     - ``workload``
     - ``qbm_ingress``: a pick answers a standing offer, and
       ``qbm_ingress_port``: a grant answers a standing offer
   * - half start without a free half
     - ``spill``
     - ``qbm_ingress``: a half starts only with a free half
   * - lane granted to a port that owns one
     - ``spill``
     - ``qbm_ingress``: the two lanes have different owners, and
       ``qbm_ingress_port``: no grant to a port that owns a lane

Not done
--------

The top does not meet its placement goal of -44.4 ps (see the table above),
so the sign-off row for the top's setup stays open. No clock tree, routing
or sign-off run was made on these placements. ``make prove-mutants`` was not
run. Its case ``equiv_cut_slot`` edits a line of the old
``qbm_ingress_port`` (``cut_slot``) that no longer exists, so it will fail
until that case is withdrawn with the code it covered. The mutant, coverage
and gate-level checks of ``signoff`` were not run on this RTL, so it is not
known how the top's draw and its survivors 4 and 92 fare on it.
``spill_stall`` fails as before. ``port_gbps`` is 2.25 Gb/s below its earlier
figure. The derivation of ``BUF_LOW`` now counts the top's FIFO, and the
default of 64 covers seven ports at their worst. The new slots make the top
12,127 flops larger, and it stays 3.0 times its size bar.

After these runs
----------------

The estimator's two paths were fixed outside the ingress. Its clk_core
flops now take four copies of the reset (handshake, settings copy, pop
counters, finished counts) instead of two, and each group of eight pop
counters has its own copy of the sweep mark, with an assertion that the
copies agree (seen to fail on a copy with one group's mark inverted, in
``hazards``). Run ``bench-11`` (``make sim THREADS=4``) put that RTL with the
ingress of ``place-top-21`` on the bench of ``bench-9``, which spills into a
full bank field: all twelve runs pass in 26.7 s, with ``cells_per_cycle``
0.9998 and ``port_gbps`` 133.14, and ``make fourstate`` passes. The top's
synthesis of that RTL (``synth-top-9``) has 170,741 cells and 52,728 flops,
and ``make early-top`` gives PARTIAL with no failure.

The proof case ``equiv_cut_slot`` (top mutant 103 of the old draw) is
withdrawn from ``make prove-mutants``, since the line that it mutates left
with the old ingress; the new RTL gives a new draw of mutants.

Run ``place-top-23`` placed that RTL (commit 9a6706f, ``make place-top
THREADS=6``, floorplan with the partitions on the track grid) and came out
at -163.1 ps (-8.4 ns). Its worst endpoints are again the link arbiter's
``link_*`` registers from ``offer_seen[7]``, which ``place-top-21`` missed by
59.4 ps on four threads. Setup repair stopped on ``u_ingress/link_meta[6]``
at -163.8 ps. The link offer's fields still cross the spine in the cycle of
the pick, and how far depends on where the placer puts the link arbiter, so
that path must get its own cycle before the top can meet its goal.
