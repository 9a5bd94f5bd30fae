Specification
=============

Quillwort-BM is the ingress buffer manager of one eight-port pipe of a
deep-buffer routing switch. The switch has twelve such pipes (96 ports of
100GbE), and four pipes share each of three HBM stacks. Each of the eight
ports hands the block a stream of packets. The block cuts the packets into
256-byte cells, decides from the state of each packet's queue whether to keep
it on chip, send it to the HBM controller (spill) or drop it, and keeps the
on-chip cells in 64 linked-list queues until the egress scheduler asks for
them. A delay estimator watches how fast each queue drains and sets the
admission states so that a queue that would wait too long spills or drops
instead of filling the buffer.

The kit is ASAP7. Timing is signed off at the slow corner (SS, 0.63 V,
100 C) and the fast corner. The pins, the registers and every visible
outcome are given in the interface chapter. The clocks and resets are given
in the clocking chapter.


Levels and sizes
----------------

The block has two levels. The port partition is hardened once and placed
eight times.

.. list-table::
   :header-rows: 1
   :widths: 18 18 26 14 24

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cell limit of the specification
   * - top
     - ``quillwort_bm``
     - 1
     - 19,000
     - 38,000
   * - port partition
     - ``qbm_port``
     - ``u_port0`` to ``u_port7``
     - 21,000 each
     - 42,000

The block holds about 187,000 placed cells and 26 SRAM macros. The sizing
parameter is ``NUM_BANKS``, planned at 12. With the pointer layout below it
can be 11 or 12, and each bank adds 144 Gb/s of access bandwidth and about
1,100 cells. Its final value is set after the first synthesis, to bring the
total nearest 187,000 cells.

The planned cell counts are estimates, and the first synthesis shows both
levels well above them. The size check of the specification allows a level's
synthesized netlist 1.5 times its ``cells`` limit, which is 63,000 cells for
the partition and 57,000 for the top. The partition is within that bar and
the top is not. The top's size is taken from synthesis and is never padded or
cut to fit, so the miss is recorded as open.

Cell counts at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the flow's own count after synthesis with
OpenROAD-flow-scripts (runs ``synth-port-1`` and ``synth-top-1`` in runs/), at
``NUM_BANKS`` = 12 and ``PORT_FIFO_WORDS`` = 12, with the partition as a black
box in the top. Enable muxes are counted apart from the flops.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Level
     - Planned cells
     - Measured cells
     - Flops
     - Enable muxes
     - Inverters
     - Area (um2)
   * - ``qbm_port``, one copy
     - 21,000
     - 45,033
     - 7,838
     - 5,688
     - 7,370
     - 5,388
   * - ``qbm_port``, eight copies
     - 168,000
     - 360,264
     - 62,704
     - 45,504
     - 58,960
     - 43,105
   * - ``quillwort_bm``, own cells
     - 19,000
     - 257,430
     - 39,089
     - 35,449
     - 25,858
     - 31,794
   * - Whole block
     - 187,000
     - 617,694
     - 101,793
     - 80,953
     - 84,818
     - 74,899

The excess has four causes, and none of them is extra function:

* ASAP7 has no flop with an enable, so every held register takes a mux
  (81,000 cells in all).
* The flops that synthesis uses have only an inverted output, so most flops
  carry an inverter (85,000 cells).
* The ingress holds 12 words a port and lets any buffered word take any free
  bank, which the bank-write cycle model shows is needed for line rate at
  1,500 bytes. The slot storage, the per-slot bank selection and the
  allocator come to 143,752 cells in ``u_ingress``, and the per-bank write
  muxes to 2,850 cells a bank.
* The per-queue tables of the delay estimator (23,625 cells) and the link
  manager (23,424 cells) are held in flops.

Synthesis now gates the clock of every group of four or more flops that
share an enable (``flow/scripts/synth.tcl``), which removes most of the
enable muxes (runs ``synth-port-2`` and ``synth-top-2``):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``qbm_port``, one copy
     - 31,201
     - 7,844
     - 145
     - 4,219
   * - ``quillwort_bm``, own cells
     - 207,222
     - 40,598
     - 948
     - 28,080
   * - Whole block
     - 456,830
     - 103,350
     - 2,108
     - 61,834

The planned sizes are corrected to these measured ones. The partition is
within its size bar, and the top is 3.6 times its bar of 57,000 cells, with
the 12-word ingress buffers alone at 123,094 cells.

The ingress now keeps a FIFO a port and one write slot for each port beside
every bank (section Ingress buffer and bank writes), which removes the search
for each bank's oldest word (run ``synth-top-7``):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``quillwort_bm``, own cells
     - 170,715
     - 52,725
     - 1,082
     - 26,246
   * - ``u_ingress``
     - 62,386
     - 25,775
     - 460
     - 11,175
   * - one ``qbm_bank``
     - 3,468
     - 1,131
     - 9
     - 517

The top has 36,507 cells fewer and 12,127 flops more than before, because
the 96 slots (13,152 flops) sit beside the banks while the FIFO keeps its 12
words a port. It is still 3.0 times its size bar.

Bank count
~~~~~~~~~~

``NUM_BANKS`` is set to 12. With the pointer layout it can be 11 or 12, and
at 11 the total would be about 4,000 cells (under 1%) nearer the estimate of
187,000. Eleven banks were run through the testbench (run ``banks-1`` in
runs/). Every run that does not read the ``CONFIG`` register passed, but in
the ``line_rate`` run the fullest partition buffer reached 13 of its 16
beats, against 12 at 12 banks. ``ready`` falls once the level and the beats
still in flight reach 16, which at a level of 13 takes three beats in
flight, so at 11 banks the run passed with no margin left. The
line-rate requirement has the priority, so the bank count stays at the plan's
12 (96 KB, 384 cells, 24 data-bank macros).


Data flow
---------

A port's packets arrive as 256-bit beats on ``clk_half``. The partition
checks the stream, looks up the queue's admission state at the start beat,
and cuts the packet into cells of 256 bytes (eight beats) and at its end. It
buffers up to 16 beats and turns each beat into one or two 128-bit words
through a 2:1 gearbox onto ``clk_core``, sending a word only when it holds a
credit from the top.

At the top each port's words enter a 12-word FIFO in the spine. An on-chip
word leaves the FIFO in order into a write slot that its port holds beside
the word's bank, and each bank writes one waiting slot a cycle. Words of
spill cells go from the FIFO to one of two spill lanes and through a 4:1
gearbox into 1024-bit beats on ``clk_qtr``. The link manager links each stored
packet into its queue once its last cell is written. The egress scheduler
asks for cells by queue number, and the dequeue path pops the cell and reads
its words from four banks at a time into 512-bit beats.

The delay estimator runs on ``clk_qtr`` in the north band. It sweeps the 64
queues, updates each queue's drain rate from the pops, compares the queue's
occupancy with thresholds of its class and broadcasts the admission state
to the eight partitions. The APB registers run on ``pclk``.


Units
-----

Port partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Clock
     - Function
   * - ``qbm_port_rx``
     - half
     - Input register and the protocol repairs, with the protocol-error
       counter.
   * - ``qbm_port_admission``
     - half
     - 64-entry admission table (state and epoch), the decision at the start
       beat held for the packet, the ``buf_low`` and ``spill_low`` overrides,
       the dropped-packet counters (64 of 32 bits), the dropped-byte counter
       (48 bits) and the count of admitted packets.
   * - ``qbm_port_segmenter``
     - half
     - Cuts cells at 256 bytes and at the packet's end, and tags each cell
       with queue, destination (bank or spill), epoch, ``sop``, ``eop``,
       ``abort`` and byte count. Truncates an open spill packet when the
       buffer nears full.
   * - ``qbm_port_buffer``
     - half
     - 16 beats of 256 bits. Absorbs credit stalls.
   * - ``qbm_port_gearbox``
     - half to core
     - 2:1, one beat into one or two words.
   * - ``qbm_port_out``
     - core
     - Credit counter and output word register.

The partition's east pins carry the word stream (``word_*``), the returning
``credit`` pulse, the admission updates (``adm_*``), the ``buf_low`` and
``spill_low`` levels, the counts of admitted packets per path
(``adm_count_chip`` and ``adm_count_spill``), the
statistics read port (``stat_*``), the two clocks, the reset and scan. Its
west pins are the port stream (``rx_*``). Every top-level port has a buffer
of the top between it and any partition pin.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Clock
     - Function
   * - ``qbm_clock_gen``
     - core
     - Reset synchronizer, phase counter and release sequence. Drives the
       clock groups (``qbm_clock_group``) placed at each point of use.
   * - ``qbm_ingress``
     - core
     - Per port a 12-word FIFO with credit return as words leave it, a free
       cell id taken ahead, the issue register to the banks, the port's
       private cell chain, append requests, and the spill word set aside
       for a lane, which sheds spill packets that would hold up the port. In
       the middle of
       the spine the id refill, the link request arbiter and the spill lane
       grant, which gives a lane for a whole cell.
   * - ``qbm_bank`` (x ``NUM_BANKS``)
     - core
     - One write slot for each port, the 8:1 write mux, the read register
       and the two macros.
   * - ``qbm_bank_arbiter`` (in each ``qbm_bank``)
     - core
     - One write a cycle among the ports' waiting slots, round-robin. A
       dequeue read of the bank takes the cycle first.
   * - ``qbm_link_manager``
     - core
     - Head, tail, head metadata, occupancy and epoch of every queue in
       flops. The next table with its write queue, the free-cell FIFO, and
       the append and pop pipelines.
   * - ``qbm_dequeue``
     - core
     - Request register, pop, beat sequencer, read crossbar from the banks to
       four lanes, output register and the delayed free.
   * - ``qbm_spill``
     - core to qtr
     - Two 128-bit spill lanes, the 4:1 gearbox into 1024-bit beats (each
       half one lane's four words) and ``spill_low``.
   * - ``qbm_delay_estimator``
     - qtr
     - Sweep, drain rates, two pipelined multipliers, thresholds, the epoch
       fence and the admission broadcast.
   * - ``qbm_apb``
     - pclk
     - Registers, the settings snapshot and the status reads, with
       handshakes to the ``clk_core`` family.
   * - ``qbm_thru``
     - thru
     - Two register stages, no reset, latency exactly two cycles.

Every macro sits behind a wrapper (``qbm_sram_256x128``, ``qbm_rf_128x64``)
with its own behavioural model, and every clock gate behind
``qbm_clock_gate``.


Memories and the cell layout
----------------------------

A cell id is ``{k[4:0], r[3:0]}`` with ``r`` < ``NUM_BANKS``, so there are
32 x ``NUM_BANKS`` cells (384 at 12 banks). Word w (0 to 15) of cell (k, r)
is stored in bank ``(r + w) mod NUM_BANKS`` at address ``{k, w}``. For one
bank and one address the cell is fixed (``r = (bank - w) mod NUM_BANKS``),
so every bank address holds exactly one word of one cell, and the 512
addresses of each bank are all used. Four consecutive words of a cell always
lie in four different banks, which lets the dequeue read a 512-bit beat in
one cycle. A port's successive words walk around the banks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Memory
     - Macro
     - Use
   * - data bank (x ``NUM_BANKS``)
     - 2 x ``fakeram_256x128`` (1RW)
     - 512 words of 128 bits, one read or write a ``clk_core`` cycle.
       Address bit 8 (``k[4]``) selects the macro.
   * - next table
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - Word ``{k, r[1:0]}``, lane ``r[3:2]`` (three lanes of 21 bits). The
       entry of cell c holds its successor's id (9 bits), the successor's
       ``sop`` and its metadata (``eop``, ``abort``, bytes minus one in 8
       bits), 20 bits in all.
   * - free-cell FIFO
     - ``fakeregfile_128x64``
     - Seven 9-bit ids a word (896 places for 384 ids), with a push buffer
       and a pop buffer in flops.

After reset the ids are handed out from a counter over every valid id before
the FIFO is read, so no memory needs clearing after reset. The bank contents
are never cleared. A cell's metadata travels with the pointer that leads to
it (or in the queue's head metadata), so the dequeue knows the cell's length
without reading the cell.

The Liberty views of both macros are typical only (0.7 V, 25 C, clock to
output 218 ps). The flow applies a 10% derate to them, and every figure in
this specification that rests on them is an estimate.


Enqueue
-------

The partition decides a packet's fate at its start beat and cuts it into
cells. A beat of 17 to 32 bytes gives two words and a beat of 1 to 16 bytes
gives one, and the cells start on beat boundaries, so a cell never shares a
word with another.

The top allocates a cell id when the first word of an on-chip cell enters
the port's FIFO, from the id that the port took ahead, or, if the port has
none left, when that word reaches the FIFO's head. Packets are linked
whole. Each port chains its packet's cells privately (``next[previous]``
gets each new cell when it completes), and the packet is appended at its
last cell: ``next[tail[q]]`` gets the first cell, ``tail[q]`` the last, and
the queue's count rises by the packet's cells. Appending to an empty queue
loads the head registers directly. Chain writes and appends share one
next-table write a cycle through a short write queue, and the queue's state
changes only when the append's write retires, so a pop never reads an entry
that is still waiting in the write queue. Because packets are appended whole,
packets from several ports never interleave in a queue.

The longest packet is 9,216 bytes (36 cells). If no free id is left inside
a packet, the rest of it is dropped, the stored part is appended with
``abort`` on its last cell, and ``FREE_ABORTS`` counts it. If the first cell
finds no id, the packet is discarded whole and counted the same way. A port
is therefore never stalled by the free list.

Free-cell watermark
~~~~~~~~~~~~~~~~~~~

``buf_low`` makes the partitions drop new on-chip packets before the free
list runs out. It is raised while ``FREE_COUNT`` < ``BUF_LOW``, and its
default of 64 cells covers seven ports at their worst (below). When
``buf_low`` rises, each port can still need ids for the packet that it has
already admitted and for the admitted beats and words ahead of the cells
that hold ids:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Ids still needed by one port after ``buf_low`` rises
     - Cells
   * - open packet of up to 1,518 bytes
     - 6
   * - beats in the 16-beat port buffer (512 bytes)
     - 2
   * - words in the top's FIFO (192 bytes)
     - 1
   * - one port
     - 9
   * - eight ports
     - 72

A cell can take its id as late as when its first word leaves the top's
FIFO, so the FIFO's words count like the partition's beats. The default of
64 therefore covers seven ports at their worst, and you can set ``BUF_LOW``
to 72 to cover all eight. Jumbo packets, or many short packets waiting in a stalled buffer,
can need more than this. They are then cut short with
``abort`` and counted, so the watermark only makes that case rare. You can
raise ``BUF_LOW`` for jumbo traffic, but eight open jumbo packets would need
288 cells, which would leave only 96 for the queues.


Dequeue
-------

A pop takes ``head[q]``, reads ``next[head]`` and writes the result to
``head[q]`` one cycle later. A pop of the same queue in the next cycle uses
the next table's read data directly as its id and as its next read address.
This path (macro clock to output of 240 ps with the derate, a bypass mux and
the address setup) is the one-cycle loop of the design, so the next table is
placed beside the queue-state flops. The 240 ps is an estimate from the
typical-only model.

Appends and pops that meet on one queue follow three rules:

#. A pop that takes the last cell of a queue does not write the head back,
   because the next-table entry of that cell is stale.
#. An append in the pop's cycle or in the cycle after uses the count after
   the pop, and its head load wins over the pop's write-back.
#. In the cycle after a meet, the forwarded id has priority over the next
   table's read data in the bypass.

Every id is at all times in exactly one place: the free counter, the free
FIFO and its buffers, a port's chain or cell, a queue, or a dequeue in
flight. The link manager asserts this every cycle in simulation. A freed id
is pushed to the FIFO only after the last bank read of its cell has been
issued, so a new write to the cell can never overtake that read. A request
for an empty queue returns one beat with ``deq_empty``.

Dequeue latency
~~~~~~~~~~~~~~~

The requirement is a first beat within 8 ``clk_core`` cycles of the request
edge without bank contention. Dequeue reads have priority at every bank, so
port traffic never adds to the latency. Numbering the ``clk_core`` edges from
the request edge (edge 0), the stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage registered at that edge
   * - 0
     - request register
   * - 1
     - queue lookup, pop and next-table read. The popped id and metadata are
       registered.
   * - 2
     - bank addresses of the first beat. The bank claim is registered.
   * - 3
     - read enables and addresses for the bank slot
   * - 4
     - bank input register
   * - 5
     - macro read (macro clock edge)
   * - 6
     - read crossbar to the lane register
   * - 7
     - output register
   * - 8
     - the first beat is sampled by the egress

The stages use all eight cycles, so the bound is met with no cycle to spare.
A wire stage to the far banks would have to be paid for by merging two of
the stages above, for example by registering the claim and the read address
at the same edge. The bench's dequeue run measures the latency.


Admission and the delay estimator
---------------------------------

The estimator takes one queue each ``clk_qtr`` cycle, so a sweep of 64
queues takes 256 ``clk_core`` cycles (228 ns). At each visit it adds the
queue's pops since the last visit into its drain rate
(``rate += (count - rate) >> shift``, in U9.8 with at least ``shift``
fraction bits), and compares the occupancy with the larger of a floor and a
delay times the rate, for drop and for spill. The floors keep a burst into
an idle queue from being dropped while the buffer is empty, because an idle
queue has a rate of 0. The exact arithmetic and the switching rule are in the
interface chapter.

The two products (a 16-bit delay times a 17-bit rate) come from two
pipelined multipliers that split each operand in halves and add the partial
products in a second registered stage (Ramos Lara, *Diseño de Subsistemas
Aritméticos*, section 3.4.5, pipelined multipliers). At ``clk_qtr`` the
visit has four ``clk_core`` cycles of time, and the pipeline takes one
queue a cycle.

Between two visits of a queue the eight ports can store up to 128 cells
(eight words a cycle for 256 cycles), so the global ``buf_low`` watermark,
compared every ``clk_core`` cycle, makes the partitions drop new on-chip
packets before the estimator sees a full buffer.

The estimator works from a snapshot of the APB settings, requested as each
sweep starts and after its own reset. Either reset alone therefore
takes effect within one sweep, and ``apb_pready`` never waits on the
``clk_core`` family.

Epoch fence
~~~~~~~~~~~

A queue changes path only through drop, in three steps that the epoch model
checks (*Model checking of the link manager and the epoch switch*, section
Epoch switch).

#. The visit that wants the other path sets the queue to drop, with path and
   epoch unchanged, and marks the switch as waiting.
#. A fixed number of ``clk_qtr`` cycles later, when the drop update is
   written in every partition, the estimator samples each port's admitted
   counts, one for each path (``adm_count_chip`` and ``adm_count_spill``,
   modulo 64). This is the fence. A later sample than the update's own
   ``clk_half`` cycle only adds packets of other queues, which can delay the
   switch and never reorders it.
#. A later visit makes the switch when every port's finished count on each
   path has reached its fence, and, for a switch to on-chip, the queue's
   on-chip list is empty.

The top counts finished packets per port and per path. On-chip, these are
appends retired by the link manager and packets discarded whole at the top.
On spill, they are packets whose last half was taken at the spill port and
packets discarded whole at the top. A
single count per port fails, because a port's packets finish in order on
each path but not across the two (finding M2).

The estimator keeps one fence. A new sample replaces the old one, which it
covers, since counts only grow. Every waiting switch whose drop was written
before the latest sample is released when that fence is met. A port's
unfinished packets all have data inside the block (its 16-beat buffer, its
12 credits' worth of FIFO words and open cells at the top, the spill lanes,
the two link request registers and the next-table write queue), so a port
has well under 32 of them on a path, and 6-bit counters compared modulo 64,
with a finished count taken as at its fence when it is up to 31 ahead, are
enough.


Spill
-----

A spill cell's words leave the port's top buffer one at a time into a
register set aside, and from there on one of two 128-bit lanes. A lane is
granted to a port for a whole cell. Each port ranks itself for a lane by the
words it holds at the top and the bound on its buffer (below), and the grant
goes to the highest-ranked port that asks, round-robin among equals. A port
announces a cycle ahead that its next word closes its cell. The lane then
goes to a waiting port that ranks at least as high, which sends its first
word in its grant cycle, so the lane carries the old owner's last word and
the new owner's first in consecutive cycles. Otherwise the owner keeps the
lane for its next cell, so back-to-back spill cells need no new grant. Each lane's 4:1 gearbox fills one 512-bit half per ``clk_qtr``
cycle with up to four words of one cell, and the two halves leave together
as a 1024-bit beat, ping-ponging between two beat registers so that one can
wait for ``spill_ready`` while the other fills. A half never holds words of
two cells, so a cell of five words (a 72-byte packet) takes two halves,
eight word slots. A port changes lanes only after all its earlier halves
have left their lane for the beat register, which keeps each port's halves
in order at the pin. One
port's 72-byte packets at line rate therefore fill 97% of one lane.

``spill_low`` is raised when the spill backlog at the top reaches
``SPILL_LOW.backlog`` cells or the open spill packets at the top reach
``SPILL_LOW.open_limit``. While it is raised the partitions drop new spill
packets. The defaults of 16 cells and 6 packets sit above what two ports of
72-byte packets at line rate, 97% of both lanes, hold at the top, so that
traffic spills whole (the ``line_rate`` run checks it). Packets already admitted can still back up when ``spill_ready``
stays low or the lanes are oversubscribed. Because a port's words pass the
top in one order, a spill word that waits for a lane would hold up every
on-chip word behind it, and the port's buffer would fill. The word set aside
lets the on-chip words pass. A short wait for a lane is normal at line
rate, and the port's buffer absorbs it, so the top keeps an upper bound of
the beats in that buffer. The bound adds 49 half beats in every 64
``clk_core`` cycles, the most that a source at line rate adds with packets
of 72 bytes or more (0.76 half beats a cycle at 97 bytes), each beat taken
removes one, and the bound drops to one beat when
the port had a credit two cycles before and sent no word, a credit that the
top rebuilds from the words it holds and the two latest credits returned.
When the word aside still waits while the port holds 11 or more of its 12
credits and the bound reaches 9 beats, the top makes it the packet's last,
with ``spill_abort``, sheds the rest of the packet, and sheds whole every
new spill packet of the port whose first word comes next in the port's
order before the word aside has left. The bound of 9 leaves the buffer
below the partition's own cut at 12 beats while the credits of the shed
words return, so that cut stays as a second line for a buffer filled by
on-chip words and for a source faster than line rate, which the bound does
not cover. Spill packets are cut while ``spill_ready`` is high only by
traffic beyond the spill port's capacity (interface, spill port). Each cut or shed packet counts in
``SPILL_TRUNCATIONS``, and a packet that the partition has already cut
counts there once.


Rates
-----

Line rate is counted with 20 bytes of preamble and gap a packet.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - 72-byte packets at 100 Gb/s, one port
     - 135.9 Mpps, 3 beats and 5 words a packet, 0.604 words a ``clk_core``
       cycle
   * - 1,500-byte packets at 100 Gb/s, one port
     - 8.22 Mpps, 47 beats, 94 words and 6 cells a packet, 0.687 words a
       cycle
   * - eight ports at 72 bytes
     - 0.966 cell appends and 4.83 bank writes a cycle
   * - bank load at 72 bytes with 4 dequeue reads a cycle
     - (4.83 + 4) / 12 = 74%
   * - bank load at 1,500 bytes with 4 dequeue reads a cycle
     - (5.50 + 4) / 12 = 79%
   * - port rate allowed by one append a cycle
     - 1.125 G / 8 = 140.6 Mpps, 103.5 Gb/s at 72 bytes
   * - one bank
     - 128 bits x 1.125 GHz = 144 Gb/s
   * - port stream
     - 256 bits x 562.5 MHz = 144 Gb/s
   * - dequeue port
     - 512 bits x 1.125 GHz = 576 Gb/s
   * - spill port
     - 1024 bits x 281.25 MHz = 288 Gb/s, 562.5 M halves a second
   * - spill capacity at 72 bytes (two halves a cell)
     - 281 M cells a second, 207 Gb/s of line rate
   * - spill capacity at 256-byte cells (four halves)
     - 140.6 M cells a second, 288 Gb/s

Three ports at 75 Gb/s of 72-byte packets into one spilling queue offer
306 M cells a second, more than the spill port carries, which is why the
spill path drops through ``spill_low``, and sheds at the top, instead of
stopping credit.

A lone port at 1,500 bytes needs 0.687 words a cycle. Against a dequeue that
streams full cells with priority it keeps, by a hand count, only about 0.71
words a cycle before any conflict with other ports. This margin is too thin
to trust without a cycle model of the arbiter, which is checked before the
arbiter's RTL is fixed. The figure is an estimate.


Ingress buffer and bank writes
------------------------------

Each port's words enter a FIFO of ``PORT_FIFO_WORDS`` (12) words in the spine,
in arrival order. One word a cycle leaves the FIFO head:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word at the head
     - Action
   * - on-chip, later word of a cell
     - Issued to the port's slot at bank ``(r + w) mod NUM_BANKS`` once that
       slot is free.
   * - on-chip, first word of a cell
     - Takes the id that it was given on entry, or else the port's spare
       id, and is issued in the same way once the slot is free. With no
       spare and ``free_empty`` seen, the cell is cut (or the packet
       discarded at its first cell). With no spare and ``free_empty`` low,
       the word waits for the refill.
   * - spill word
     - Sent to the port's spill lane once the port owns a lane, and for the
       first word of a half, once the lane has a free half.
   * - word of a packet being dropped
     - Dropped.

The issue register (the word, its address ``{k, w}`` and a one-hot bank) goes
from the port to every bank. Each bank holds one write slot for each port and
writes one waiting slot a cycle, round-robin over the ports. A read of the
bank takes the cycle first, so the arbiter needs no view of the dequeue's
claims beyond the read enable that reaches the bank in the same cycle. The
bank returns a one-cycle ``written`` pulse to the port, which may then issue
the slot's next word. A port therefore holds at most one unwritten word a
bank, a bank needs no search and no matching between ports and banks, and
every wire between a port and a bank starts and ends at a register.

A port's words are written out of order across banks. A cell is complete
when its last word has left the FIFO and no slot still holds one of its
words, and only a complete cell is chained or appended. A port holds one
spare id (``FREE_COUNT`` reads 376 at idle), refilled from the middle of the
spine, one port a cycle. The spare is given to a new on-chip cell as its
first word enters the FIFO, so that the refill runs while the words ahead of
it drain. Ids go to cells in order, so a cell takes the spare on entry only
when every earlier cell in the FIFO already holds its id, and never while the
port drops a packet, so a word that holds an id is never dropped. A port
decides a cut from its own registered copy of ``free_empty``, so an id freed
in the last cycle can cause a cut that a later look would have avoided. An id
is never lost, because an id sent to a port stays its spare until the next
cell takes it.

The link request arbiter and the spill lane grant are in the middle of the
spine. The lane grant answers from the ports' request registers. The link
arbiter picks from a registered copy of the ports' ``offer_valid`` and
registers the pick as a one-hot grant. In the next cycle that grant takes the
granted port's fields from the port's offer registers into the request
register to the link manager. The offer registers still hold the offer in
that cycle, because a port clears its offer only after it has seen its grant.
The pick and the wires that bring the fields along the spine are therefore in
different cycles, and a link request reaches the link manager two cycles
after its pick. Both grants are registered on the way back, so a port sees
its grant a cycle later, and a port that was just granted is passed over
while its request registers catch up (one cycle for a lane, two for a link).

The control fields of the FIFO's head word (``first``, ``last``, ``sop``,
``eop``, spill, the start of a spill half, and whether the word holds an id
and in which bank) are also kept in flops of their own. They are loaded at
the edge that writes a word into an empty FIFO or that pops the word ahead of
it, so the choice of what leaves the head, and the credit that follows it,
start from flops instead of from the FIFO's 12-way read. The copy changes no
cycle of the FIFO.

The rules that the design relies on are checked every cycle in simulation:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Checked in
   * - A port never issues to a slot whose word is not yet written.
     - ``qbm_bank``, ``qbm_bank_arbiter``, ``qbm_ingress_port``
   * - A bank never writes in a cycle in which it is read.
     - ``qbm_bank``
   * - A cell is released only when every issued word of it is written.
     - ``qbm_ingress_port``
   * - A half starts on a lane only when the lane has a free half.
     - ``qbm_ingress``
   * - A lane takes words from one port a cycle, its owner or the old owner
       with its last word after a handover, a port owns at most one lane,
       and it changes lanes only once its earlier halves have left theirs.
     - ``qbm_ingress``, ``qbm_ingress_port``
   * - A port never holds two spare ids, and a word that holds an id is
       never dropped or cut.
     - ``qbm_ingress``, ``qbm_ingress_port``
   * - A link grant answers the port's standing offer, and no port is
       granted in two consecutive cycles.
     - ``qbm_ingress``, ``qbm_ingress_port``
   * - A link request carries the fields that its port offered when it was
       picked.
     - ``qbm_ingress``
   * - The head's control flops match the FIFO's head word.
     - ``qbm_ingress_port``
   * - The FIFO's words and the open cells together never pass 12.
     - ``qbm_ingress_port``

Credit loop
~~~~~~~~~~~

A partition sends a word only with a credit, and the top returns a credit
for every word that leaves the FIFO, whether it is issued, sent to a spill
lane, dropped or cut, except the first word of an on-chip cell. That credit
comes back when the cell is released from the port's ring of open cells, so
the FIFO's words and the open cells together never pass 12, and a port's
unfinished packets stay as bounded as the epoch fence needs. The loop, in
``clk_core`` edges after the partition's output register launches a word,
is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 1
     - spine input register
   * - 2
     - write into the port's FIFO, and into the head's control flops if the
       FIFO was empty
   * - 3
     - earliest issue from the FIFO head, credit register
   * - 4
     - credit pulse registered at the partition's pin
   * - 5
     - a word sent on that credit is launched

A credit is therefore back in use 5 cycles after its word left, one cycle
less than in the earlier buffer, where the credit waited for the bank
grant. The credit count (``PORT_FIFO_WORDS``, a constant of the partition)
stays 12, so the FIFO holds 12 words: with the partition idle it holds 12
credits, and a burst of 12 words must find room whatever banks they need.
The write slots beside the banks are outside the credit loop.

The bank-write cycle model (``model/arbiter_cycle_model.py --slots``) follows
this design cycle by cycle: the FIFO, one issue a cycle, the slot at each
bank, each bank's round-robin pick against a dequeue that streams full cells
with priority, a slot free for its port two cycles after the pick, one spare
id a port refilled one port a cycle and given on entry, and one link a cycle
with at most one every fourth cycle a port. Over two seeds of 20,000 cycles
it gives:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 20 20 18

   * - Sources
     - Banks
     - Bytes
     - Cycles with the partition full
     - Fullest partition (words)
     - Bank writes a cycle
   * - paced
     - 12
     - 72
     - 0
     - 3
     - 4.83
   * - paced
     - 12
     - 1,500
     - 0
     - 3
     - 5.47
   * - paced
     - 11
     - 1,500
     - 0
     - 3
     - 5.47
   * - back to back
     - 12
     - 1,500
     - 0
     - 18
     - 5.48
   * - back to back
     - 11
     - 1,500
     - 0
     - 19
     - 5.48

The partition's buffer holds 32 words (16 beats). Back to back at 1,500 bytes
the fullest partition reaches 18 words (9 beats), where the earlier buffer
with its pipelined arbiter reaches 24 words (12 beats) in the same model
(``--allocators pipelined --loops 6 --burst``).

Scan
----

Scan flops replace every flop but the reset synchronizers, since all other
flops use synchronous resets. Chains are built per clock domain with at most
2,000 flops a chain. The partition has five chains (about 1,500 flops each
at its estimate of 7,500 flops), and the top 32. The top's first synthesis
has 39,228 flops (run ``synth-top-1``), about 34,000 of them on the
``clk_core`` family, which needs at least 18 chains. Twelve chains, as first
planned, cannot hold them. With 32, a chain of the top holds about 1,300
flops, close to the partition's, so the shift time is set by neither level. The
partition declares ``scan_en``, ``test_mode``, ``scan_in[4:0]`` and
``scan_out[4:0]`` in its RTL, and its chains go to top-level ports. The split
of each level's chains between its domains is set from the first
synthesis. Shift runs at 100 MHz with the dividers bypassed.


Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Extent
     - Content
   * - west strip
     - x 0 to 6 um
     - Port input buffers, with placed taps. The global placer puts no
       other cell there.
   * - partition stack
     - x 6 to 181.50 um
     - ``qbm_port``, eight partitions of 175.50 x 56.16 um with 9.984 um
       channels, port 7 at the north and port 0 at the south.
   * - spine
     - x 181.50 to 251.70 um
     - ``qbm_ingress``, the clock generator at mid-height, the link manager
       and its two register files, and the pass-through corridor.
   * - bank field
     - x 251.70 to 402.58 um
     - Two pairs of columns of six ``fakeram_256x128``, each pair with its
       pins facing a 40 um logic channel between its columns, with the bank
       logic, the ports' write slots and the write muxes.
   * - east zone
     - x 402.58 to 413.10 um
     - Read crossbar, dequeue output and the ``deq_*`` pins.
   * - north band
     - y 545 to 570 um
     - APB, delay estimator and the first pass-through stage.
   * - south band
     - y 0 to 25 um
     - Spill gearbox under the ``spill_*`` pins and the second pass-through
       stage.

The die is 413.10 x 570 um. Its height follows the partition stack and its
width the partition, the spine and the bank field. The spine is sized for
its synthesized cells at 52% of its rows less a growth allowance of 10%.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's cell area is estimated from its 7,500 scan flops and 13,500
other cells, plus 10% for the clock tree and repair:

.. code-block:: text

   scan flops     7,500 x 0.3645 um2 (SDFHx1_ASAP7_75t_R)   = 2,734 um2
   other cells   13,500 x about 0.080 um2                    = 1,080 um2
   subtotal                                                  = 3,814 um2
   with 10% for tree and repair                              = 4,195, about 4,200 um2

   outline at 58% utilization   4,200 / 0.58                 = 7,241 um2
   height, 208 rows of 0.27 um                               = 56.16 um
   width   7,241 / 56.16 = 128.9, rounded up                 = 130 um
   outline 130 x 56.16                                       = 7,300.8 um2
   utilization 4,200 / 7,300.8                               = 57.5%

The outline is redone from the measured area of each synthesis, and its
growth is taken in width, because the stack cannot grow in height. The
floorplan counts every flop of the synthesized netlist as its scan twin,
adds the growth from that scan netlist to the routed partition, and divides
by 58% of the 206 rows between the edge margins. The growth is the one that
was measured on the routed partition of run ``route-port-1``, 5,672.4 um2 of
cells and taps from a scan netlist of 4,791.1 um2:

.. code-block:: text

   scan netlist                                     4,791.1 um2
   growth to the routed partition, 18%                862.4 um2
   routed cells and taps                            5,653.5 um2
   rows, 206 of 0.27 um                               55.62 um
   width   5,653.5 / (0.58 x 55.62) = 175.25 um, up to the 0.054 um site
                                                     175.50 um
   outline 175.50 x 56.16                           9,856.1 um2

The outline is therefore 175.50 x 56.16 um, 45.5 um wider than planned, and
you must widen the partition stack of the top to match. Every 100 um2 of
extra cells adds 3.1 um of width.

Partition back end
~~~~~~~~~~~~~~~~~~

The partition is placed at a density of 53%, just above its placed
utilization of 50.4% (run ``place-port-3``). At the 58% of the target, the
global placer packs the cells to that density and leaves the corners of
the outline empty. The cells of ``u_admission`` carry 27.5 pins per um2 of
cell area against 21.4 in ``u_buffer``, and most of the router's markers in
run ``route-port-1`` lay over them, so they are padded by one site on each
side. The global placer does not see the padding, which separates the cells
when they are legalized.

Each clock enters through a buffer beside its pin and has a tree of
``BUFx16f_ASAP7_75t_L``, with its wires estimated on M5. The clock gates
are LVT, and the tree builder's root buffer under each gate is taken out,
so that the gate, sized to ``ICGx4_ASAP7_75t_L``, drives its first branches
(run ``cts-port-10``). The ``clk_core`` tree reaches 180 flops and ``clk_half`` more than
7,600, so ``clk_core`` gets delay buffers at its pin until the two mean
arrivals at SS meet within 10 ps. The delay buffers stand in a column, one
every 1.08 um, so that they draw from different rail segments. The tree
builder gives the top of each branch double spacing. The rule is taken off
every gated branch of at most 64 registers, since those wires are a few um
long and the 256 such nets of ``u_admission`` held 219 of the router's
markers in run ``route-port-1``.

Setup and hold are repaired at SS and FF after the tree and again at global
route, with 10 ps of margin each. The hold margin covers the 4 to 6 ps by
which hold inside a partition reads worse in flat timing. Signals route on
M2 to M5, and the global router counts 55% of M2, since the cells' pins take
the rest. The post-route ECO stage repairs what the extracted parasitics
still show on the global route's database, legalizes only the new and
resized cells, and routes the partition again from its guides. Repair
leaves the clock gates alone, so before it the ECO moves every gate whose
enable misses the setup margin at SS to the LVT cell, which needs less
setup time (``rst_core_n`` reaches the enables of ``u_admission`` through
their enable logic). A round that
changes nothing keeps the last route. The router is not run incrementally on
the routed database, because it stopped there with DRT-1231 (a pin without
an access point) in each of four runs.

Stack and channels
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   eight partitions   8 x 56.16   = 449.28 um
   seven channels     7 x 10.00   =  70.00 um
   stack                          = 519.28 um
   die height less the two bands   570 - 25 - 25 = 520.00 um
   spare                          =   0.72 um

One more row in every partition would add 2.16 um, so the partition height
is fixed at 208 rows and the channels at their limit of 10 um.

Bank field
~~~~~~~~~~

A ``fakeram_256x128`` is 16.72 x 84.0 um. Six in a column are 504 um high,
which fits in the 520 um between the bands. The field is two pairs of
columns, 16.72 + 40 + 16.72 um each, with a back channel of 4 um (the two
macro halos, no rows) between them, 150.88 um in all. Each 40 um channel
has 20,600 um2 of rows, the band rows included. At 30 um the middle of
each channel was up to 78% full after hold repair and held most of the
detailed router's markers (runs ``groute-top-15`` and ``route-top-9``); at
40 um the middle bands are 44 to 74% full (run ``groute-top-16``). The two ``fakeregfile_128x64`` (8.36 x 33.6 um) sit in the
spine beside the queue-state flops.

The memories' pins are 24 nm squares on M4 at a 48 nm pitch. The floorplan
moves each memory by less than a pitch so that every pin is centred on an
M4 track and on an M5 track, and stops if any pin is still off them. With
the pins off the tracks the detailed router found no way out of some of
them and stopped in its first iteration (DRT-0255, run ``route-top-5``).

Pins and routing
~~~~~~~~~~~~~~~~

A port's 272 stream pins sit on the west edge beside its partition, one
every 0.21 um of its 56.16 um, which uses about a quarter of the M4 tracks
(0.048 um pitch). The port words leave the partitions' east pins on M4, are
registered in the spine, and cross the bank field on M6, the only horizontal
layer over the macros, which block M1 to M4. The 1,024 word bits and their
controls take about 16% of the 7,875 M6 tracks over a 504 um column. The
pass-through runs north to south on M7 in the spine (320 wires at 0.064 um
pitch take 20.5 um of its 60 um width), crossing the port words at right
angles, with repeaters in the spine's rows. On the north edge, the test pins and
the partitions' scan pins lie over the stack, port 7's first and port 0's
nearest the spine, since no buffer can stand over a partition and these
nets run down the spine to the partitions' east edges. The top's own scan
pins lie over the bank field, beside the APB pins. Partitions route M1 to M5. The
top routes signals on M1 to M7, and M8 and M9 carry power.


Power
-----

The static IR drop limit of 3% a rail is shared between the levels, because
a partition cell sees the top's drop at its power pins plus the partition's
own drop.

.. code-block:: text

   rail voltage at SS                 0.63 V
   limit, 3% a rail                   18.9 mV
   top, from the bumps on M9          2.5%  = 15.75 mV
   partition, from its M5 pins        0.5%  =  3.15 mV

Partitions place their supply on M1 to M5 with power pins on M5. The top
carries its mesh on M8 and M9 and joins the partitions and the macros through
M6 and M7 straps.

For IR analysis each ``fakeram_256x128`` draws 4 mW and each
``fakeregfile_128x64`` 1 mW:

.. code-block:: text

   data banks      24 x 4 mW   = 96 mW
   register files   2 x 1 mW   =  2 mW
   macros                      = 98 mW, 156 mA at 0.63 V
   one bank column  6 x 4 mW   = 24 mW, 38 mA

The logic's power comes from the activity of the bench's workload run, which
has not been run yet.


RTL freeze
----------

The RTL was frozen at commit c7f56df, the RTL of the top placement
place-top-24 and of the partition routes that follow it. Two faults found
by directed runs at the pins (design review, M6 and M7) changed the top's
RTL since, in the spill path and in the APB handshakes. The partition's RTL
is unchanged since c7f56df. A later change to ``rtl/`` must have a reason
from a timing or sign-off report, a design review finding or a failing
test, and its commit message names that reason.
