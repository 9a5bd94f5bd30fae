Design review
=============

Before design work this specification was reviewed against the requirements
alone. The review worked concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), recomputed its
budgets, and reported only faults that it could show with a failing case.
Findings R1 to R16 come from that review. A second review of the unit
boundaries added cases S1 to S5. Every fix below is already written into the
specification.

The covering runs are the bench runs (``workload``, ``port_gbps``,
``hazards``, ``overlap``, ``epoch``, ``free_low``, ``spill``, ``line_rate``,
``reset_alone``, ``reset_min``, ``reset_phase`` and ``protocol``) and the flow and timing
checks named in the table. A row stays open until a run shows its fix
holding. None of the flow and timing checks has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Ports 0 and 1 send overlapping 1,500-byte packets to queue 9. Linked
       cell by cell, the queue reads 0a, 1a, 0b, 1b, and the egress sees two
       starts before one end.
     - serious
     - Each port chains its packet privately, and the packet is appended
       whole at its last cell through the next-table write queue.
     - ``overlap`` (overlapping multi-cell packets from several ports into
       one queue, checked packet by packet), ``workload`` with multi-cell
       packets
     - passes in bench-3 (``overlap``)
   * - R2
     - Queue 5 holds one cell whose stale next entry names a cell of queue 9.
       An append in the cycle after the pop that empties queue 5 meets the
       pop's head write-back. If the write-back wins, the cell of queue 9 is
       dequeued and freed twice, and the appended cell leaks.
     - serious
     - A pop of the last cell writes no head. An append in the pop's cycle
       or the next uses the count after the pop, and its head load wins.
       After a meet the forwarded id wins in the bypass.
     - ``hazards`` (one-cell queue, appends at every offset from -2 to +3
       around one or two pops), the every-cycle assertion that each id is
       in exactly one place
     - passes in bench-3 (``hazards``), id assertion silent
   * - R3
     - Queue 7 spills packets 1 to 20, returns on chip a sweep later, and
       packet 21 leaves the dequeue port while 1 to 20 are still in the HBM.
       Nothing at the pins shows the order.
     - serious
     - A 4-bit epoch a queue, changed at each switch and carried on every
       dequeue beat and spill half. A queue switches only through drop, after
       every packet admitted before the drop has finished (M1, M2).
     - ``epoch`` (a queue flipped to spill and back within two sweeps, order
       checked per port across both paths, every epoch finished before the
       next is admitted) and the epoch model
     - passes in bench-4
   * - R4
     - The egress is paused with 70 cells free. Eight ports each hold five
       72-byte packets and start a 1,518-byte one, needing 88 cells. The
       ingress waits for ids and every ``ready`` falls.
     - serious
     - With no free id inside a packet, the rest is dropped and the stored
       part is appended with ``abort`` and counted. ``BUF_LOW`` defaults to
       64 cells, derived from eight unfinished packets.
     - ``free_low`` (egress paused, buffer filled to ``BUF_LOW`` plus 6,
       mixed lengths on every port, ``ready`` high, counters checked)
     - passes in bench-3 (``free_low``)
   * - R5
     - A half holds one cell, so the spill port carries 281 M cells a second
       at 72 bytes, not 288 Gb/s of packets. Three ports at 75 Gb/s into a
       spilling queue offer 306 M cells a second, credit runs out and
       ``ready`` falls.
     - serious
     - Spill capacity is stated in cells, and ``spill_low`` makes the ports
       drop new spill packets instead of stopping credit.
     - ``spill`` (three ports at 75 Gb/s of 72-byte packets into one
       spilling queue), ``port_gbps`` variant with spill below drop
     - passes in bench-3 (``spill``)
   * - R6
     - With all gates at the clock generator the related clocks share about
       100 ps and run 530 ps apart each. The 5% derate adds 53 ps to 70 ps
       of skew, 123 ps at SS.
     - serious
     - One ``clk_core`` trunk with matched clock groups at each point of
       use, which cuts the unshared path to about 330 ps (33 ps of derate).
       The budget has a derate row.
     - Flat timing at SS and FF with sign-off's derates after the first top
       tree, skew on the gearbox paths of ``u_port0`` and ``u_port7``, the
       occupancy and the admission paths. Not run yet.
     - open
   * - R7
     - ``clk_half_out`` leaves mid-spine at 250 to 370 ps while the port
       registers clock at about 630 ps. Source data changing 300 ps after
       the pin edge misses hold on every port input, while sign-off, which
       counts from the mean register arrival, passes.
     - serious
     - The forwarded clocks leave from a clock group of their own, padded to
       the mean arrival at their registers within 30 ps.
     - Flat timing of ``port*`` and ``spill_*`` against the forwarded clocks
       at SS and FF, with the pin-to-register offset. Not run yet.
     - open
   * - R8
     - With the phase counter in reset the divided clocks either run at
       ``clk_core`` rate or stop with stale beats that the core side reads
       after the release, and separate synchronizers let the domains leave
       reset a clock apart.
     - serious
     - The counter leaves reset first with the divided gates closed. The
       three domains leave reset together on one ``clk_qtr`` edge at least
       two ``clk_qtr`` cycles later. ``ready`` and ``spill_valid`` fall with
       the reset, and the forwarded clocks stop during it.
     - ``reset_phase`` (release at each of the four counter phases in
       mid-traffic), ``reset_min``, and the four-state simulation in Icarus
       (``make -f Makefile -f scripts/checks.mk fourstate``), which asserts
       ``rst_core_n`` in mid-traffic at each divider phase and checks the
       divided clocks, the admission updates and every control output
     - ``reset_phase`` and ``reset_min`` pass in bench-3. The four-state
       testbench checks passed in checks-1, where 13 RTL assertions failed
       on unknown values. With the clock group's check registers reset and
       the link manager's tail check limited to written cells (commit
       de2f1d5), the four-state run passes with all 113 assertions kept.
   * - R9
     - After a write of ``DROP_DELAY[2]`` and ``BUF_LOW``, ``rst_core_n``
       alone returns the core copies to their reset values while APB still
       reads the written ones. ``rst_apb_n`` alone does the reverse.
     - serious
     - The ``clk_core`` family pulls a snapshot of the settings at each
       sweep and after its own reset. ``apb_pready`` never waits on it for
       a settings access.
     - ``reset_alone`` (settings written, each reset pulsed alone, read back,
       admission follows within one sweep, access during a core reset and
       in the first ``pclk`` cycle after each reset), ``reset_min``
     - passes in bench-3 (``reset_alone``, ``reset_min``)
   * - R10
     - A core gate with its enable tied high passes no edge in OpenSTA, so
       the flow's repair never sees the top's ``clk_core`` registers, the
       macros and the next-table loop, which sign-off then times.
     - moderate
     - No gate has a constant on its enable or test pin. ``test_mode`` and
       ``scan_en`` stay free in the flow's SDC and are set by case analysis
       only in sign-off's modes.
     - Placed-stage check after the top floorplan (``make
       check-modes-top``: every register clock pin reached by a clock edge
       in either mode), and the flow's ``clk_core`` slack compared with
       sign-off's once the top has a whole sign-off run
     - 0 of 40,988 register clock pins without a clock in func and in shift
       (place-top-13). The comparison with sign-off waits for the routed
       top, so open
   * - R11
     - A queue idle for 20 sweeps has a rate near 0, so the first 4 cells of
       a burst exceed delay times rate and packets drop with 380 cells free.
     - moderate
     - Per-class drop and spill floors, thresholds taken as the larger of
       floor and delay times rate, and at least ``rate_shift`` fraction bits
       in the rate.
     - ``protocol`` (a burst into an idle queue, its dropped-packet counter at
       zero while the occupancy is under the floor)
     - passes in bench-3 (``protocol``)
   * - R12
     - An end beat with ``bytes`` = 0 wraps the cell's byte count to its
       maximum, and the dequeue sends 14 unwritten words of an earlier packet
       as valid data.
     - moderate
     - The rx takes such a count as 32, ends an open packet at a start,
       discards a beat outside a packet, and counts each case.
     - ``protocol`` (end beats of 0, 33 and 63 bytes, a start inside a packet
       and a beat without start, each followed by a clean packet)
     - passes in bench-3 (``protocol``)
   * - R13
     - A 128 x 56 um partition holds 4,200 um2 at 58.6%. At 58% it needs
       56.7 um of height, and the stack grows to 523.6 um in 520.
     - moderate
     - 130 x 56.16 um (208 rows), with growth taken in width.
     - Floorplan check in CI (utilization at the first synthesis, stack
       height against 520 um). Not run yet.
     - open: the synthesized partition needs 203.58 x 56.16 um at 54% (place-port-1), so the stack widens
   * - R14
     - The registers the units need come to about 12,500, and without enable
       flops and with hold buffers at the macro inputs the top is near
       40,000 cells, while ``NUM_BANKS`` moves about 1,100.
     - minor
     - The top's planned size is corrected from the first synthesis, never
       padded or cut. A miss of its cell limit is recorded as a miss.
     - First synthesis, counts by level with flops and enable muxes apart.
       Not run yet.
     - open: the first synthesis gives 257,430 top cells (synth-top-1)
   * - R15
     - A lone port at 1,500 bytes needs 0.687 words a cycle and keeps about
       0.71 against a dequeue that streams full cells with priority. Not
       shown to fail.
     - risk
     - None yet, because no failing case was shown. The arbiter is checked
       cycle by cycle in a model before its RTL is fixed.
     - ``line_rate`` (1,500 bytes back to back and one 9,216-byte packet
       paced at line rate, on all ports with the egress streaming full
       cells and ``ready`` never falling), ``line_rate_long`` (paced 2,048
       and 9,216 bytes, not a listed run) and the arbiter cycle model
     - passes in bench-3 (``line_rate``) with one beat of margin at 1,500
       bytes, and ``line_rate`` and ``line_rate_long`` pass in bench-6
   * - R16
     - ``port_gbps`` counted as linked cells is capped near 52 Gb/s by the
       egress, and counted at the port the 103.5 Gb/s bound does not apply.
     - minor
     - It counts beats taken at the port, dropped packets included, and a
       directed run checks that ``ready`` never falls at exactly line rate.
     - ``port_gbps``, ``line_rate``, ``line_rate_long`` (not a listed run)
     - passes in bench-6 (``port_gbps`` 135.39, ``line_rate``,
       ``line_rate_long``)
   * - S1
     - Queue 7 switches from spill back to on chip while cells of the epoch
       before the spill are still in its list. The new packets join the
       same list, and its single epoch register labels the old cells with
       the new epoch, so the egress takes them after the spilled packets.
     - serious
     - A queue returns to on chip only when its on-chip list is empty.
     - ``epoch`` (switch back requested while cells remain on chip)
     - passes in bench-3 (``epoch``, ``spill``)
   * - S2
     - With an in-order top buffer, a head word whose bank is claimed by the
       dequeue blocks every word behind it, and a port at 1,500 bytes falls
       below its 0.687 words a cycle.
     - moderate
     - Each port holds one write slot beside every bank and issues its words
       into them in order from a 12-word FIFO, so a word whose bank is
       claimed waits in its slot while the words behind it go on to other
       banks. Each bank writes one waiting slot a cycle, round-robin, and
       credits return as words leave the FIFO. ``NUM_BANKS`` stays 12.
     - ``line_rate``, ``workload``, ``port_gbps``, the bank-write cycle
       model with ``--slots``
     - The model never fills a partition at 72 or 1,500 bytes paced, and
       back to back at 1,500 bytes its fullest partition holds 18 words.
       ``line_rate`` and ``workload`` pass in bench-11. ``port_gbps`` gives
       133.14 there against 135.39 in bench-8, still above the requirement of
       100.
   * - S3
     - While ``spill_ready`` is low, long spill packets already open at
       several ports keep arriving. A backlog watermark stops only new
       packets, the open ones fill the port buffers, and ``ready`` falls.
     - serious
     - ``spill_low`` also rises when two spill packets are open at the top.
       A port cuts an open spill packet short when its buffer holds 12 of
       its 16 beats, with ``spill_abort`` on the last half.
     - ``spill`` (``spill_ready`` held low during long spill packets on
       several ports, ``ready`` high, truncations counted and marked, and
       eight rounds of stalls that truncate at other buffer entries and
       fill the partition buffer to 16 beats)
     - passed in bench-3 (``spill``) and with the stall rounds in bench-7,
       but ``ready`` still fell under a long stall, so M6 replaces the fix
   * - S4
     - Port 2's cell A waits on lane 0 behind a full beat register while its
       cell B is granted lane 1 and is taken first. The HBM controller
       rebuilds port 2's packet with B before A.
     - serious
     - A port changes spill lanes only after all its earlier halves have
       been taken at the spill port.
     - ``spill`` (per-port order of halves checked beat by beat)
     - passes in bench-3 (``spill``)
   * - S5
     - The admission update from the north band to port 0 has about 210 ps
       of unshared top path plus the partition's 280 ps tree. The derate
       gives 49 ps, which with 30 ps of spread and 30 ps of tree skew is
       109 ps.
     - serious
     - Top-to-partition crossings are budgeted apart. Before the partition
       is hardened, the unshared branch, gate and partition tree are held
       below 400 ps on each side (40 ps of derate, 100 ps in all).
     - Placed-stage checks of the clock tree and flat timing at SS and FF
       on the top-to-partition crossings of ``u_port0`` and ``u_port7``.
       Not run yet.
     - open
   * - M1
     - Port 0 admits P1 and P2 to a queue on chip. P1 is appended, the queue
       switches to spill (the fence is clear, since there was no earlier
       switch), P3 is admitted on spill and spilled, and the egress takes P1
       and moves to the spill epoch before P2 is appended. P2 then leaves
       after P3. Found by the epoch model in 9 events.
     - serious
     - A queue changes path only through drop. The admitted counts of each
       port are sampled per path in the ``clk_half`` cycle in which the drop
       update is written, and the queue leaves drop for the other path only
       when every port's finished count on each path has reached its sample.
       The epoch model passes with this rule. It needs a second
       ``adm_count`` per path at the partition's pins.
     - the epoch model (``make model``); the ``epoch`` run's direct-switch
       phase, which follows the model's trace and fails on the earlier rule
     - fixed
   * - M2
     - The fence compares one total of finished packets a port with
       ``adm_count``. A port's later on-chip packet is appended while its
       earlier spill packet waits at a stalled spill port, so the total
       reaches its target with that packet still inside.
     - serious
     - Count admitted and finished packets per path, as in M1.
     - the epoch model's variant with one finished count a port fails in
       13 events; the ``spill`` run's M2 phase holds ``spill_ready`` low
       while a later on-chip packet of the port is appended, and fails on a
       copy of the RTL with one finished count a port
     - fixed
   * - M3
     - Every admission update was written into the next queue's entry,
       because the broadcast read the estimator's fields half a ``clk_qtr``
       cycle late. No port ever saw a spill or drop state.
     - serious
     - The update fields are held in ``clk_qtr`` registers loaded with the
       toggle that marks the update.
     - ``spill`` (every spilled packet of the phase in which all 64 queues
       spill carries the epoch that ``QUEUE_STATUS`` gives its queue),
       ``epoch``, ``protocol``
     - fixed, passes in bench-3, and with the epoch comparison in bench-7
   * - M4
     - ``clk_half`` is stopped while ``rst_core_n`` is low, so a partition's
       ready register keeps its old value. Gated with the pin alone, ready
       rises with the pin, about 16 cycles before the partition leaves reset.
     - serious
     - Every port's ready, ``deq_req_ready``, ``deq_valid`` and
       ``spill_valid`` are gated with the pin and with their clock group's
       reset. ``spill_lane_valid`` is gated with the spill unit's reset.
     - ``reset_min``, ``reset_alone``, ``reset_phase``
     - fixed, passes in bench-3
   * - M5
     - With every port at exactly line rate of 1,500-byte packets, sent
       back to back and started together, and the egress streaming full
       cells, port 0's ready fell for one ``clk_half`` cycle. The credit loop
       in the RTL was 8 cycles where the specification derives 6.
     - serious
     - The credit register loads on removal, later words request their bank
       in the cycle they are written, and the arbiter's early pass no longer
       asks for a bank the port will most likely win. The fullest partition
       buffer now peaks at 12 beats, one below the ready threshold.
     - ``line_rate``
     - fixed with one beat of margin, passes in bench-3
   * - M6
     - Found by directed runs at the pins after layout. With ``spill_ready``
       low for 20,000 ``clk_core`` cycles, a port's on-chip words wait at
       the top behind its spill word, the port buffer fills with on-chip
       beats, which the port's cut never touches, and ``portP_ready`` is low
       for 9,758 of 10,000 ``clk_half`` cycles. About 400 Gb/s offered to
       the spill port lowers ``ready`` in the same way. At the default
       ``SPILL_LOW`` one port of 72-byte packets spills only two packets in
       three, and the lanes, with two half buffers each, carry a lone port
       at about two thirds of its line rate.
     - serious
     - The top sets each port's spill word aside, so on-chip words pass it,
       and cuts or discards spill packets at the top once the word aside
       waits while the port is close to the end of its credit. A port keeps
       its lane for its next cell while no other port waits, each lane has
       three half buffers, a packet counts as open until its last word
       leaves for a lane, and ``SPILL_LOW`` defaults to 16 cells and 6
       packets.
     - ``line_rate`` (spill port stalled at three ``SPILL_LOW`` values,
       oversubscribed lanes, and one and two ports of 72-byte packets at
       the default), ``spill``
     - fixed
   * - M7
     - Found by directed runs at the pins after layout. A core read set up
       just after a short ``rst_core_n`` returns 0 without ``pslverr``, and
       so does the next read, because the read handshake's two toggles are
       cleared by different resets and the APB side sees the core reset
       through a plain synchronizer that misses a short pulse. After an
       ``rst_apb_n`` that cuts a read, the next read takes the cut read's
       late answer. The settings snapshot handshake is built the same way.
     - serious
     - Both ends of each handshake are cleared by the core reset, which the
       APB side sees through a reset synchronizer that asserts at once, and
       the bridge serves a request only after it has seen the two toggles
       equal since its reset.
     - ``reset_min`` (reads across a core reset of 4 cycles to 1,000 ns,
       and reads cut by it), ``reset_alone`` (reads after an ``rst_apb_n``
       that cut a read, and settings across both resets)
     - fixed
   * - M8
     - Found by directed runs at the pins after layout. Eight ports at line
       rate with two spilling queues of ten (about 155 Gb/s offered to the
       spill port) had 30% to 35% of their spill packets cut. A shed of the
       rest of a packet already cut set the block on new spill packets after
       the word aside had left, so the cuts chained, and the cut needed only
       10 of 12 credits held, which the port's on-chip words reach at line
       rate, so a short wait for a lane cut the packet. Later runs judged by
       an even share of the lanes also found cuts within the spill port's
       capacity: three 1,518-byte packets whose start beats came at one
       ``clk_half`` edge lost port 3's after 1,040 bytes. The lanes stood
       empty at each handover, owners kept their lanes while their bound was
       4 beats or more, and the bound counted the source at the port's full
       rate.
     - serious
     - The block is set only while a word is aside. The top cuts only when
       the word aside waits, the port is out of credit and a bound on the
       beats in the port's buffer reaches 9, and the bound counts the source
       at line rate. At a cell's end a lane goes with no empty cycle to the
       waiting port with the most words held and the highest bound, and a
       port changes lanes once its earlier halves have left their lane.
     - ``spill`` (nine even-share cases, the first the three 1,518-byte
       packets), ``line_rate`` (eight ports at line rate, every cut judged
       by the even share at ``SPILL_LOW`` 0xD0 and 0xFF)
     - open: the listed runs pass, but at seed 4 ``line_rate`` cuts a
       72-byte packet on port 4 after 16 bytes, where an even share leaves
       that port at most 1.38 halves waiting (bench-25)
   * - M9
     - Found in layout. The top has 238,700 placed cells against the plan's
       19,000. On 30 um bank channels, the channels' middle bands were 56 to
       78% full after hold repair and the detailed router left 156,962
       violations after two iterations, most in those bands on M3 and M4
       (runs ``groute-top-15`` and ``route-top-9``). The placer also put
       estimator cells in the west strip, whose wires overflowed global
       route there.
     - serious
     - The bank channels are 40 um and the spine is sized at 52%, so the
       die is 413.10 x 570 um, and global placement keeps out of the west
       strip. Global route then ends with no overflow, but six router
       iterations still leave 41,689 violations, most in the middle of the
       west channel.
     - ``groute-top-16``, ``route-top-11``
     - open
