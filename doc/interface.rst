Interface
=========

Quillwort-BM (top module ``quillwort_bm``) is the ingress buffer manager of
one eight-port pipe. It takes eight packet streams on its west edge, stores
the packets in on-chip banks or sends them to the HBM controller through the
spill port on its south edge, and returns stored cells to the egress scheduler
on its east edge. A 320-bit bus from a neighbor crosses it from north to
south, and its registers sit on an APB port on the north edge. This chapter
gives everything you can observe at those pins. The internal design is in the
other chapters of this specification, and you do not need it to verify the
block.

All numbers in this chapter hold for ``NUM_BANKS`` = 12, which gives 384
cells of 256 bytes.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 58

   * - Clock
     - Pin
     - Frequency
     - Use
   * - ``clk_core``
     - in
     - 1.125 GHz (0.889 ns)
     - Core clock from the core PLL. The dequeue port is timed on it.
       The ``clk_half`` and ``clk_qtr`` families are divided from it inside
       the block.
   * - ``clk_half_out``
     - out
     - 562.5 MHz (1.778 ns)
     - Forwarded ``clk_half``. The eight port streams are timed on its
       rising edge.
   * - ``clk_qtr_out``
     - out
     - 281.25 MHz (3.556 ns)
     - Forwarded ``clk_qtr``. The spill port is timed on its rising edge.
   * - ``pclk``
     - in
     - 100 MHz (10 ns)
     - APB clock, asynchronous to every other clock.
   * - ``clk_thru``
     - in
     - 1.0 GHz (1.0 ns)
     - The neighbor's clock for the pass-through bus, asynchronous to every
       other clock.

Every rising edge of ``clk_half_out`` comes with a rising edge of
``clk_core``, and every rising edge of ``clk_qtr_out`` comes with a rising
edge of ``clk_half_out``. The forwarded clocks are made by clock gates on
``clk_core``, so each high phase is one ``clk_core`` high phase and only the
rising edge is to be used. Each forwarded clock reaches its pin within 30 ps
of the mean clock arrival at the port registers that it serves, so you can
time the port streams and the spill port against the pin as if it were the
register clock. At power-up ``clk_half_out`` and ``clk_qtr_out`` are undefined
until the first core reset has acted, and the edge rules above hold from
their restart after it (Resets, Core reset).

The block has two modes. In functional mode ``test_mode`` and ``scan_en``
are held low. In scan shift mode ``test_mode`` is high, every clock runs at
10 ns, and every clock gate is forced open, so ``clk_half_out`` and
``clk_qtr_out`` follow ``clk_core``.


Ports
-----

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF.
Minimum input and output delays are zero. The budget column gives the
external delay and, after the arrow, the time left inside the block after the
setup uncertainty of the clock (50 ps on ``clk_half``, 25 ps on
``clk_core``, 100 ps on ``clk_qtr``, 30 ps on ``clk_thru``, 100 ps on
``pclk``).

West edge
~~~~~~~~~

The letter P stands for the port number 0 to 7, and each port has its own
seven pins (for example ``port3_valid``). The west edge has 2,176 stream pins
in all.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 18 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``portP_valid``
     - in
     - 1
     - ``clk_half``
     - 800 ps, 928 ps inside
     - The beat on the other inputs is valid.
   * - ``portP_ready``
     - out
     - 1
     - ``clk_half``
     - 800 ps, 928 ps inside
     - The port takes the beat at this edge.
   * - ``portP_data``
     - in
     - 256
     - ``clk_half``
     - 800 ps, 928 ps inside
     - Beat data. Byte i is ``data[8i+7:8i]``, and byte 0 comes first in
       the packet.
   * - ``portP_start``
     - in
     - 1
     - ``clk_half``
     - 800 ps, 928 ps inside
     - First beat of a packet.
   * - ``portP_end``
     - in
     - 1
     - ``clk_half``
     - 800 ps, 928 ps inside
     - Last beat of a packet.
   * - ``portP_bytes``
     - in
     - 6
     - ``clk_half``
     - 800 ps, 928 ps inside
     - Valid bytes of an end beat, 1 to 32. Ignored on other beats.
   * - ``portP_queue``
     - in
     - 6
     - ``clk_half``
     - 800 ps, 928 ps inside
     - Destination queue, read on the start beat only.
   * - ``clk_half_out``
     - out
     - 1
     - forwarded
     - within 30 ps of the port registers
     - Clock for the port sources.
   * - ``clk_core``
     - in
     - 1
     - clock
     - 
     - Core clock, at the middle of the west edge.
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - 
     - Reset of the ``clk_core`` family, active low.

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 18 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``deq_req_valid``
     - in
     - 1
     - ``clk_core``
     - 355 ps, 509 ps inside
     - Dequeue request.
   * - ``deq_req_ready``
     - out
     - 1
     - ``clk_core``
     - 445 ps, 419 ps inside
     - The block takes the request at this edge.
   * - ``deq_req_queue``
     - in
     - 6
     - ``clk_core``
     - 355 ps, 509 ps inside
     - Queue to dequeue one cell from.
   * - ``deq_valid``
     - out
     - 1
     - ``clk_core``
     - 445 ps, 419 ps inside
     - A response beat is on the other outputs.
   * - ``deq_data``
     - out
     - 512
     - ``clk_core``
     - 445 ps, 419 ps inside
     - Beat data, byte i in ``data[8i+7:8i]``.
   * - ``deq_sop``
     - out
     - 1
     - ``clk_core``
     - 445 ps, 419 ps inside
     - First beat of a packet.
   * - ``deq_eop``
     - out
     - 1
     - ``clk_core``
     - 445 ps, 419 ps inside
     - Last beat of a packet.
   * - ``deq_abort``
     - out
     - 1
     - ``clk_core``
     - 445 ps, 419 ps inside
     - With ``deq_eop``, the packet was cut short.
   * - ``deq_bytes``
     - out
     - 7
     - ``clk_core``
     - 445 ps, 419 ps inside
     - Valid bytes of the beat, 1 to 64, and 0 on an empty beat.
   * - ``deq_queue``
     - out
     - 6
     - ``clk_core``
     - 445 ps, 419 ps inside
     - Queue of the beat.
   * - ``deq_epoch``
     - out
     - 4
     - ``clk_core``
     - 445 ps, 419 ps inside
     - Epoch of the beat.
   * - ``deq_empty``
     - out
     - 1
     - ``clk_core``
     - 445 ps, 419 ps inside
     - The request found the queue empty.

South edge
~~~~~~~~~~

The spill beat has two 512-bit halves. For half h (0 or 1) the data is
``spill_data[512h+511:512h]``, and each field below is the h-th slice of its
vector (for example ``spill_queue[6h+5:6h]``).

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 18 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``spill_valid``
     - out
     - 1
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - A spill beat is offered.
   * - ``spill_ready``
     - in
     - 1
     - ``clk_qtr``
     - 1,600 ps, 1,856 ps inside
     - The HBM controller takes the beat at this edge.
   * - ``spill_data``
     - out
     - 1024
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - Two halves of 64 bytes.
   * - ``spill_lane_valid``
     - out
     - 2
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - Half h carries data.
   * - ``spill_queue``
     - out
     - 12
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - Queue of each half, 6 bits a half.
   * - ``spill_port``
     - out
     - 6
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - Ingress port of each half, 3 bits a half.
   * - ``spill_epoch``
     - out
     - 8
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - Epoch of each half, 4 bits a half.
   * - ``spill_sop``
     - out
     - 2
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - The half is the first of its packet.
   * - ``spill_eop``
     - out
     - 2
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - The half is the last of its packet.
   * - ``spill_abort``
     - out
     - 2
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - With ``spill_eop``, the packet was cut short.
   * - ``spill_bytes``
     - out
     - 14
     - ``clk_qtr``
     - 1,950 ps, 1,506 ps inside
     - Valid bytes of each half, 1 to 64, 7 bits a half.
   * - ``clk_qtr_out``
     - out
     - 1
     - forwarded
     - within 30 ps of the spill registers
     - Clock for the HBM controller.
   * - ``thru_out``
     - out
     - 320
     - ``clk_thru``
     - 450 ps, 520 ps inside
     - Pass-through bus to the southern neighbor.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 18 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``thru_in``
     - in
     - 320
     - ``clk_thru``
     - 450 ps, 520 ps inside
     - Pass-through bus from the northern neighbor.
   * - ``clk_thru``
     - in
     - 1
     - clock
     - 
     - Pass-through clock.
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - Write access.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - The access completes at this edge.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 4 ns, 5.9 ns inside
     - The access failed.
   * - ``pclk``
     - in
     - 1
     - clock
     - 
     - APB clock.
   * - ``rst_apb_n``
     - in
     - 1
     - asynchronous
     - 
     - Reset of the ``pclk`` domain, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - Scan mode. Opens every clock gate.
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - 4 ns in shift mode
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 72
     - shift clocks
     - 4 ns in shift mode
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 72
     - shift clocks
     - 4 ns in shift mode
     - Scan chain outputs.


Port streams
------------

A beat is taken when ``portP_valid`` and ``portP_ready`` are both high at a
rising edge of ``clk_half``. The block reads the beat only at that edge, so
the source may change or withdraw a beat that has not been taken.
``portP_ready`` depends on no input of the block other than ``rst_core_n``.

A packet is a run of beats from a start beat to an end beat. A one-beat
packet has ``start`` and ``end`` on the same beat. Every beat but the end
beat carries 32 bytes. The end beat carries ``portP_bytes`` bytes, from 1
to 32, in its low bytes. A packet is 1 to 9,216 bytes long (at most 288
beats). The block does not define what happens to a longer packet, and the
testbench must not send one.

The queue number on the start beat selects one of 64 queues. Its low three
bits are the queue's class (``queue[2:0]``), which selects the admission
thresholds.

At the start beat the port decides the packet's fate from the queue's
admission state, and keeps that decision for the whole packet:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition at the start beat
     - Outcome
   * - state drop
     - The packet is dropped.
   * - state spill and ``spill_low`` raised
     - The packet is dropped.
   * - state on-chip and ``buf_low`` raised
     - The packet is dropped.
   * - state spill otherwise
     - The packet goes to the spill port with the queue's epoch.
   * - state on-chip otherwise
     - The packet is stored in the queue with the queue's epoch.

A dropped packet's beats are taken (``portP_ready`` stays high) and
discarded. The port's dropped-packet counter for the queue rises by one, and
its dropped-byte counter rises by the packet's bytes. ``buf_low`` is raised
while fewer than ``BUF_LOW`` cells are free. ``spill_low`` is described
under the spill port.

``portP_ready`` falls in two cases only: while the logic behind the port is
in reset, and when the port's 16-beat buffer is full because the top has not
taken its words. A source at line rate offers the beats of a packet no
faster than 100 Gb/s, counted with 20 bytes of preamble and gap a packet, as
a 100GbE MAC delivers them. The 256-bit port runs at 144 Gb/s, so such a
source leaves about three beats in ten idle inside a long packet. With every
source at line rate and packets of 72 bytes or more, ``portP_ready`` never
falls, whatever the packet length. A source may also send a packet's beats
back to back at the port's full rate and keep 100 Gb/s on average between
packets. ``portP_ready`` then stays high for packets of up to 1,500 bytes,
but a longer burst above line rate fills the buffer and can lower it (at
2,048 bytes and more with all eight ports bursting together and the egress
streaming full cells). The bench's line-rate runs check both cases.

Protocol errors
~~~~~~~~~~~~~~~

The port repairs a malformed stream as follows, and counts each case once in
its ``PROTOCOL_ERRORS`` register. A start beat inside a packet that is also
an end beat with a bad count therefore counts two, and a discarded beat
counts one whatever its count. None of the cases lowers ``portP_ready``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - End beat with ``bytes`` 0 or above 32
     - Taken as 32 bytes.
   * - Start beat while a packet is open
     - The open packet ends with the last beat taken before this one, as a
       normal packet without abort. The new packet starts with this beat.
   * - Beat with no start while no packet is open
     - Discarded. This includes an end beat.

Packet lengths follow from these repairs. A packet ended by a start beat
has the bytes of its beats so far, each 32 bytes.


Dequeue port
------------

Requests
~~~~~~~~

A request is taken when ``deq_req_valid`` and ``deq_req_ready`` are both
high at a rising edge of ``clk_core``. Each request asks for one cell of queue
``deq_req_queue``. You can make one request a cycle, for the same queue or
different queues. ``deq_req_ready`` depends on no input other than
``rst_core_n``, and it is low while the dequeue logic is in reset and when the
dequeue has no room for another request. With requests every cycle for cells
of up to 64 bytes, ``deq_req_ready`` stays high.

Responses
~~~~~~~~~

Each request returns the beats of one cell, or one empty beat. Responses come
in request order, and the beats of a cell come in order. There is no
backpressure, so you must take every beat for which ``deq_valid`` is high.
``deq_valid`` can be low between any two beats.

A cell holds up to 256 bytes of one packet. A packet of N bytes is stored as
``ceil(N / 256)`` cells, and every cell but the last holds 256 bytes. A cell
of B bytes is returned as ``ceil(B / 64)`` beats. Beat b holds the cell's
bytes 64b to 64b + 63, byte 0 of the beat in ``deq_data[7:0]``. Every beat
but the last of the cell has ``deq_bytes`` = 64. The bytes above
``deq_bytes`` are not defined.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value on a data beat
   * - ``deq_sop``
     - High on the first beat of the first cell of a packet.
   * - ``deq_eop``
     - High on the last beat of the last cell of a packet.
   * - ``deq_abort``
     - High with ``deq_eop`` when the packet was cut short for want of a
       free cell. The packet then ends on a cell boundary.
   * - ``deq_bytes``
     - Valid bytes of the beat, 1 to 64.
   * - ``deq_queue``
     - The requested queue.
   * - ``deq_epoch``
     - Epoch of the cell's packet. Every cell in a queue's list has the same
       epoch at any time.
   * - ``deq_empty``
     - Low.

A packet is appended to its queue whole (linked into the queue's list) after
its last cell has been stored, so a queue never holds part of a packet. Once
a request has returned a cell with ``deq_sop``, the next requests for that
queue return the rest of that packet without an empty beat in between. Packets from different ports into one
queue never interleave. The packets of one port into one queue keep their
order. The order between packets of different ports that are appended at
about the same time is free, and you must not rely on it.

A request for a queue with no cell returns one beat with ``deq_empty`` high,
``deq_queue`` set to the queue, ``deq_epoch`` set to the epoch of the
packet most recently appended to the queue (0 after reset), ``deq_bytes``
0, ``deq_data`` 0, and ``deq_sop``, ``deq_eop`` and ``deq_abort`` low. The
queue's state does not change, and the request does not count towards its
drain rate.

Latency
~~~~~~~

When every beat of the earlier requests is on the port at or before edge t,
the first beat of a request taken at ``clk_core`` edge t is on the port for
the edge t + n, with n at most 8. This holds for empty beats too, and under any port traffic, because
dequeue reads have priority at every bank. A request that waits behind
earlier ones returns its first beat after theirs.


Spill port
----------

A beat is taken when ``spill_valid`` and ``spill_ready`` are both high at a
rising edge of ``clk_qtr``. Once ``spill_valid`` is raised, the beat and
``spill_valid`` stay unchanged until the beat is taken, except that a reset
lowers ``spill_valid`` at once. ``spill_ready`` may be raised or lowered at
any time.

Each half comes from one of two spill lanes (half 0 from lane 0, half 1
from lane 1). A half with ``spill_lane_valid[h]`` low carries nothing, and
its fields are not defined. A beat with ``spill_valid`` high has at least one
valid half. A valid half holds up to 64 bytes of a single cell, never parts
of two cells, so a cell of B bytes takes ``ceil(B / 64)`` halves. Every half
of a packet but its last has ``spill_bytes`` = 64. The packet's bytes are
the valid bytes of its halves taken in order, with byte 0 of a half in the
low byte of its data.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field of half h
     - Value on a valid half
   * - ``spill_queue``
     - Queue of the packet.
   * - ``spill_port``
     - Port that received the packet, 0 to 7.
   * - ``spill_epoch``
     - Epoch of the packet.
   * - ``spill_sop``
     - First half of the packet.
   * - ``spill_eop``
     - Last half of the packet.
   * - ``spill_abort``
     - With ``spill_eop``, the packet was cut short.
   * - ``spill_bytes``
     - Valid bytes of the half, 1 to 64.

Order. A lane carries a port's cell whole, with no half of another port
between the halves of that cell. A port changes lanes only after all its
earlier halves have left their lane for the spill port's beat register, so
they go out in earlier beats. It follows that the two
halves of a beat always come from different ports, and that the halves of a
port, taken in the order of the beats that carry them, are in the port's
order. You can therefore rebuild each port's packets by port number, without
any further order information. A port's spill packets are whole and in the
port's order. The order between halves of different ports is free.

Capacity. The two lanes carry 562.5 million halves a second, and a port
uses at most one lane at a time. At 72-byte packets (two halves a cell) that
is 281 million cells a second, or 207 Gb/s of line rate counted with 20
bytes of preamble and gap. A half counts as waiting from the ``clk_core``
cycle in which its first byte is taken at the port. Spill traffic is within
the capacity while an even share of the lanes' 562.5 million halves a
second, at most one lane to a port, between the ports with halves waiting
would never leave 2 halves of one port waiting. A packet is judged by its
own port from its start beat to its end beat. Ports at line rate can
exceed the lanes for a while and stay within the capacity, since each
port's 16-beat buffer holds 8 halves: three 1,518-byte packets that start
together need 72 halves in the 138 ``clk_core`` cycles in which they arrive,
the lanes carry 69 in that time, and an even share leaves no port 2 halves
waiting.

Backlog. The top raises ``spill_low`` to every port when either of these
holds:

* the spill cells held at the top and not yet fully taken at the spill port
  number at least ``SPILL_LOW.backlog``
* the spill packets open at the top number at least ``SPILL_LOW.open_limit``
  (a packet is open at the top from the arrival of its first word until its
  last word leaves for a spill lane or it is discarded)

While ``spill_low`` is raised, the ports drop every new packet that their
admission table sends to spill. A spill packet that is already open goes on.

Cuts. A port's words reach the top in arrival order. The top sets each
spill word aside while it waits for a lane or a free half, so the port's
on-chip words pass it. The top also bounds the beats in the port's 16-beat
buffer: it adds 49 half beats in every 64 ``clk_core`` cycles, the most that
a source at line rate with packets of 72 bytes or more can send (0.76 half
beats a cycle, at 97 bytes), each beat that the top takes removes one, and
the bound falls to one beat once the port had a credit and sent no word. A
source that sends faster, with beats back to back or with shorter packets,
can fill the buffer beyond the bound, by up to 11 beats over a 1,500-byte
packet. The port's own cut at 12 beats (below) then keeps the buffer from
filling with spill beats. If the word aside still waits while the port
has 11 or more of its 12 credits at the top and the bound reaches 9 beats,
the top cuts the word's packet: the word aside becomes the packet's last,
and the rest of the packet is discarded. Every new spill packet of the port whose
first word comes next in that order before the word aside has left is then
discarded whole. A
port also cuts its open spill packet when its 16-beat buffer comes to hold
12 or more beats, at the last beat already in the buffer, and discards the
rest. The beats of a cut or discarded packet are still taken at the port. A
cut packet's last half has ``spill_eop`` and ``spill_abort`` high, and its
bytes are a prefix of the packet that ends on a 16-byte boundary. Each
packet cut or discarded whole counts one in its port's
``SPILL_TRUNCATIONS`` register. Neither a stalled spill port nor spill
traffic beyond the capacity lowers ``portP_ready``.


Pass-through
------------

``thru_out`` repeats ``thru_in`` exactly two ``clk_thru`` cycles later. A
value present on ``thru_in`` at edge t is on ``thru_out`` for the edge
t + 2. The two register stages have no reset, so ``thru_out`` is unknown
until two edges of ``clk_thru`` have passed after power-up. Neither reset
of the block touches the pass-through, and ``clk_thru`` needs no relation to
any other clock.


Admission
---------

Each queue has an admission state (on-chip, spill or drop), an epoch of 4
bits and a current path (on-chip or spill). After ``rst_core_n`` every queue
is on-chip with epoch 0 and path on-chip. The delay estimator visits one
queue every ``clk_qtr`` cycle, queues 0 to 63 in turn, so a sweep takes 64
``clk_qtr`` cycles (256 ``clk_core`` cycles). At each visit it updates the
queue's drain rate, compares the queue's occupancy with the thresholds of
its class, and sends the queue's state and epoch to all eight ports.

Drain rate
~~~~~~~~~~

The rate is an unsigned fixed-point number U9.8 (17 bits, 9 integer and 8
fraction bits) in cells per sweep, 0 after reset. At a visit, with ``count``
the number of cells popped from the queue since its previous visit (empty
beats do not count) and ``shift`` the value of ``CONTROL.rate_shift``:

.. code-block:: text

   rate = rate + ((count * 256 - rate) >>> shift)

The difference is a signed number and ``>>>`` is an arithmetic shift, so it
rounds towards minus infinity. A queue that stops draining returns to a
rate of exactly 0.

Thresholds
~~~~~~~~~~

With ``c = queue[2:0]``, the delays in U12.4 (16 bits, in sweeps) and the
floors in cells:

.. code-block:: text

   drop_threshold  = max(DROP_FLOOR[c],  (DROP_DELAY[c]  * rate) >> 12)
   spill_threshold = max(SPILL_FLOOR[c], (SPILL_DELAY[c] * rate) >> 12)

The product is formed and compared at full width (33 bits before the shift),
and the shift truncates. For example a ``DROP_DELAY`` of 0x0020 (2.0 sweeps)
and a rate of 0x00A00 (10.0 cells a sweep) give 20 cells. The occupancy is
the number of cells in the queue's on-chip list. The target state is drop if
the occupancy is above the drop threshold, else spill if it is above the
spill threshold, else on-chip. The visit uses the rate after its own update.

With the reset values (delays 0, floors 0xFFFF) no queue is ever dropped or
spilled.

Switching and epochs
~~~~~~~~~~~~~~~~~~~~

Drop is not a path. A change between on-chip and spill is a switch, and every
switch adds one to the queue's epoch (modulo 16). A queue never switches
directly. It first waits in drop until every packet admitted on the old path
has finished, and only then opens the new path. A visit applies its target as
follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - drop
     - The state becomes drop. Path, epoch and a waiting switch do not
       change.
   * - on the current path
     - The state becomes the target, and a waiting switch is withdrawn. The
       epoch does not change.
   * - on the other path, no switch waiting
     - The switch starts to wait (``QUEUE_STATUS.pending`` high) and the
       state becomes drop. Path and epoch do not change.
   * - on the other path, switch waiting, conditions (a) and (b) met
     - The switch is made. The state and path become the target's, the epoch
       rises by one and ``pending`` falls.
   * - on the other path, switch waiting, a condition not met
     - The state stays drop and the switch goes on waiting.

The conditions are:

a. every packet that any port admitted on either path, for any queue, up to
   and including the ``clk_half`` cycle in which the drop of the waiting
   switch reached the ports, has finished. A packet admitted on-chip finishes
   when it is appended to its queue (with or without ``abort``) or discarded
   whole at the top for want of a free cell. A spill packet finishes when its
   last half is taken at the spill port or when it is discarded whole at the
   top.
b. for a switch to on-chip, the queue's on-chip list is empty.

Every update of a queue reaches all eight ports in the same ``clk_half``
cycle, and a start beat in that cycle still sees the old state and epoch. The
block may make a switch one visit later than the first visit that wants the
other path while both conditions hold, but never before they hold. While a switch waits, new
packets of the queue are dropped and counted as drops, for about as long as
the queue's last admitted packet takes to finish. At 100 Gb/s a 9,216-byte
packet takes under 800 ns, so a switch normally waits one sweep.

From these rules you get these guarantees:

* Every packet of epoch e of a queue, on either path, has finished before the
  first packet of epoch e + 1 is admitted.
* On the dequeue port a queue's list holds one epoch at a time.
* On the spill port every half of a queue's epoch e is taken before the first
  half of its epoch e + 1.
* A queue that switches back to on-chip has drained its on-chip list first,
  so the egress can take the epochs of a queue in turn, on-chip and spill
  alternately, and a 4-bit epoch compared modulo 16 is enough.

Drop needs no switch, so a move between drop and the current path's state
takes effect at the visit.


Registers
---------

The APB port follows the AMBA APB protocol with ``pready`` and ``pslverr``.
Registers are 32 bits wide at byte addresses. An address whose
``apb_paddr[1:0]`` is not zero is unmapped. Reserved bits read 0 and ignore
writes. A read or write of an
unmapped address, or a write to a read-only register, ends with
``apb_pslverr`` high, changes nothing and returns ``apb_prdata`` 0.

Settings registers (RW) and the constants live in the ``pclk`` domain, and
every access to them completes in the first cycle of its access phase. The
status and counter registers (RO, marked core) live in the ``clk_core``
family. A read of them waits for a handshake across the clocks. If it has
not returned within 64 ``pclk`` cycles of the start of the access phase, or
while the ``clk_core`` family is in reset, the read ends with
``apb_pslverr`` high and ``apb_prdata`` 0. While the ``clk_core`` family
runs, a read never reaches that limit. A late answer to a read that has
already ended is discarded and never completes a later read. A core read
returns the value that the register held at one moment of its access phase.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5142_4D01
     - [31:0] block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0001_800C
     - [7:0] ``NUM_BANKS`` (12), [17:8] ``NUM_CELLS`` (384)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - [3:0] ``rate_shift``, 0 to 8. A write above 8 stores 8.
   * - 0x00C
     - ``BUF_LOW``
     - RW
     - 0x0000_0040
     - [9:0] free-cell watermark in cells. ``buf_low`` is raised while
       ``FREE_COUNT`` < ``BUF_LOW``. 0 turns it off.
   * - 0x010
     - ``SPILL_LOW``
     - RW
     - 0x0000_00D0
     - [4:0] ``backlog``, spill cells at the top (default 16).
       [7:5] ``open_limit``, open spill packets at the top (default 6).
   * - 0x014
     - ``FREE_COUNT``
     - RO, core
     - see text
     - [9:0] cells free
   * - 0x020 + 16c
     - ``DROP_DELAY[c]``
     - RW
     - 0x0000_0000
     - [15:0] U12.4 sweeps, class c = 0 to 7
   * - 0x024 + 16c
     - ``DROP_FLOOR[c]``
     - RW
     - 0x0000_FFFF
     - [15:0] cells
   * - 0x028 + 16c
     - ``SPILL_DELAY[c]``
     - RW
     - 0x0000_0000
     - [15:0] U12.4 sweeps
   * - 0x02C + 16c
     - ``SPILL_FLOOR[c]``
     - RW
     - 0x0000_FFFF
     - [15:0] cells
   * - 0x100 + 4q
     - ``QUEUE_STATUS[q]``
     - RO, core
     - 0x0000_0000
     - [8:0] occupancy in cells, [11:10] state (0 on-chip, 1 spill,
       2 drop), [15:12] epoch, [16] ``pending`` (a switch waits in drop),
       for queue q = 0 to 63
   * - 0x200 + 4q
     - ``RATE[q]``
     - RO, core
     - 0x0000_0000
     - [16:0] drain rate, U9.8 cells per sweep
   * - 0x300 + 32p
     - ``DROP_BYTES_LO[p]``
     - RO, core
     - 0x0000_0000
     - [31:0] dropped bytes of port p = 0 to 7, low half
   * - 0x304 + 32p
     - ``DROP_BYTES_HI[p]``
     - RO, core
     - 0x0000_0000
     - [15:0] dropped bytes, high half
   * - 0x308 + 32p
     - ``PROTOCOL_ERRORS[p]``
     - RO, core
     - 0x0000_0000
     - [31:0] repaired beats
   * - 0x30C + 32p
     - ``SPILL_TRUNCATIONS[p]``
     - RO, core
     - 0x0000_0000
     - [31:0] spill packets cut short or discarded whole, by the port or
       at the top
   * - 0x310 + 32p
     - ``FREE_ABORTS[p]``
     - RO, core
     - 0x0000_0000
     - [31:0] packets cut short or discarded at the top for want of a free
       cell
   * - 0x800 + 256p + 4q
     - ``DROP_PACKETS[p][q]``
     - RO, core
     - 0x0000_0000
     - [31:0] packets of queue q dropped at port p

Every other address in 0x000 to 0xFFF is unmapped. Counters wrap at their
width and clear only with ``rst_core_n``. The core reset values apply after
``rst_core_n``, and ``rst_apb_n`` does not change them. The dropped-byte
counter is 48 bits, read as two registers that are not captured together, so
read ``DROP_BYTES_HI``, ``DROP_BYTES_LO`` and ``DROP_BYTES_HI`` again and
repeat if the high half changed. A dropped packet is in both its counters
by the time its end beat has been taken. A spill packet that the port cuts is
in ``SPILL_TRUNCATIONS`` by the same time. One that the top cuts short or
discards whole is counted when its end word reaches the top, at most 64
``clk_core`` cycles after its end beat has been taken or after the cut or
discard, whichever is later.

``FREE_COUNT`` counts the cells that no port, queue or dequeue holds. The
ingress takes one free cell ahead for each port, so an idle block reads 376
to 384 after reset.

Settings
~~~~~~~~

The ``clk_core`` family works on its own copy of the settings (``CONTROL``,
``BUF_LOW``, ``SPILL_LOW`` and the class registers). It takes a snapshot of
all of them at once in every sweep and after its own reset, so a write or an
``rst_apb_n`` never waits on the ``clk_core`` family. The snapshot is
requested as the sweep starts and is in use from the visit to queue 9 on, so
the first visits of a sweep use the previous one, and a visit at the
boundary can take its delays and its floors from different snapshots. A new
setting is in use within one sweep plus 8 ``pclk`` cycles of the end of its
write, and the admission states computed from it reach the ports at each
queue's next visit, within two sweeps plus 8 ``pclk`` cycles. Between the
release of ``rst_core_n`` and its first snapshot the ``clk_core`` family
uses the reset values.


Resets
------

Each reset is asserted asynchronously and released through a synchronizer
of its own clock. The clock of a domain must run while its reset is asserted
and during the release. ``pclk`` may stop outside ``rst_apb_n``. The
``clk_core`` family then keeps its last snapshot.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Every ``clk_core``, ``clk_half`` and ``clk_qtr`` flop: queues (all
       empty, all 384 cells free), admission tables (on-chip, epoch 0),
       rates, counters, the port buffers, the dequeue and the spill lanes.
     - The APB settings. The ``clk_core`` family takes a new snapshot of
       them after the release. Bank contents are kept but unreachable.
   * - ``rst_apb_n``
     - The APB settings, which return to their reset values.
     - Everything in the ``clk_core`` family. Its copy of the settings
       follows the reset values from the next snapshot on.

The minimum assertion of ``rst_core_n`` is 4 ``clk_core`` cycles (3.6 ns),
whether ``pclk`` runs or not. The core release sequence itself keeps every
domain in reset for at least two ``clk_qtr`` cycles with its clock running,
so the assertion only has to reach the reset registers of the clock groups.
The minimum assertion of ``rst_apb_n`` is 2 ``pclk`` cycles. Both resets
reach the ``pclk`` domain through synchronizers that clear at once on any
pulse, and the ``pclk`` flops take the reset at the next ``pclk`` edge.

Core reset
~~~~~~~~~~

``portP_ready``, ``deq_req_ready``, ``deq_valid`` and ``spill_valid`` fall
combinationally with ``rst_core_n``, so no transfer is taken or offered once
the reset is asserted. They stay low until the release edge below, even
after ``rst_core_n`` has risen, because the ``clk_half`` and ``clk_qtr``
flops take their reset only during the release sequence. Within 4
``clk_core`` cycles of the assertion both forwarded clocks stop low, and they
stay stopped while ``rst_core_n`` is low.

After ``rst_core_n`` rises the block releases its domains in a fixed order:

#. The forwarded clocks start again. ``clk_half_out`` may give a first
   edge before ``clk_qtr_out`` does, and from the first ``clk_qtr_out`` edge
   on every ``clk_qtr_out`` edge is a ``clk_half_out`` edge.
#. All three domains leave reset together on the third ``clk_qtr_out``
   rising edge after the restart, the release edge. It comes no later than
   24 ``clk_core`` cycles after ``rst_core_n`` rises.
#. ``portP_ready`` and ``deq_req_ready`` are loaded high at the release
   edge. A beat offered for the first ``clk_half`` edge after the release
   edge, and a request offered for the first ``clk_core`` edge after it, are
   taken.

The control outputs of the ``clk_core`` family (``portP_ready``,
``deq_req_ready``, ``deq_valid``, ``deq_sop``, ``deq_eop``, ``deq_abort``,
``deq_empty``, ``spill_valid`` and ``spill_lane_valid``) are low from at most
4 ``clk_core`` cycles after the assertion until the release edge, and none of
them is unknown after the release edge.

A reset in mid-traffic loses every packet inside the block and every cell
in the queues. An open packet at a port is lost with the rest of its beats,
and a continuation beat offered after the release counts as a protocol
error, so every source should restart with a start beat. Beats of a cell
already on the dequeue port are not completed. A spill packet already partly
taken at the spill port gets no further halves, and the next half of its port
has ``spill_sop`` high, which tells the HBM controller to discard the partial
packet. Epochs restart at 0 in the block, so the egress must restart its own
epoch tracking.

APB reset
~~~~~~~~~

``apb_pready`` is low while ``rst_apb_n`` is low and until the APB logic
leaves reset, at most 2 ``pclk`` edges after ``rst_apb_n`` rises. An access
that is on the bus during that time waits and then completes as a normal
access. An access whose setup phase is in the first ``pclk`` cycle after
``rst_apb_n`` rises therefore completes normally, after at most 3 wait
states. ``rst_apb_n`` alone does not change any state of the ``clk_core``
family other than, through the next snapshot, its settings.

A core read cut short by ``rst_apb_n`` is still answered by the ``clk_core``
family. The next core read waits for that answer before it asks for its own
value, so it can take longer than usual, but it stays within the 64-cycle
limit and returns its own register.

APB accesses and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Settings reads and writes work without wait states during and after
``rst_core_n``. A write made during the core reset is taken by the snapshot
after the release. A core read whose access phase overlaps the time from
the assertion of ``rst_core_n`` to 3 ``pclk`` cycles after the release edge
ends either with the error response or with a value that the register held
after the release. A read that already has ``apb_pready`` high when
``rst_core_n`` falls completes with its value. A core read that starts later
completes normally.

``pclk`` may be stopped during the core reset. If it restarts after
``rst_core_n`` has risen, the APB side takes the core reset at the first
``pclk`` edge and leaves it on the second, so a core read in those two
cycles can end with the error response.


Scan
----

In scan shift mode the block has 72 chains. Chains 0 to 39 belong to the
port partitions, five to each (port P uses ``scan_in[5P+4:5P]`` and
``scan_out[5P+4:5P]``), and chains 40 to 71 belong to the top. Chain 50 holds
the ``pclk`` flops and chain 51 the ``clk_thru`` flops. No chain
holds more than 2,000 flops, and each chain holds flops of one clock domain.
The reset synchronizers are not in any chain. Hold ``rst_core_n`` and
``rst_apb_n`` high during shift. In the RTL ``scan_out`` is tied low, and
the chains exist only in the netlist after scan insertion.


Where requests meet
-------------------

Every case below is an outcome that you can check at the pins. Where the
order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Append and pop of one queue in the same cycle, queue not empty
     - Both complete. The pop takes the head cell, and the appended packet
       goes behind the tail.
   * - Append and pop of one queue in the same cycle, queue empty
     - The pop returns the empty beat, and the appended packet becomes the
       queue's contents. A packet is visible to a pop from the cycle after
       its append.
   * - Pop of a queue's last cell with an append in the same or the next
       cycle
     - The pop returns the last cell, and the next request for the queue
       returns the appended packet's first cell. No cell is lost, returned
       twice or taken from another queue.
   * - Pops of one queue in consecutive cycles
     - Each pop takes the next cell in order, and no cell is returned twice.
   * - Pop of an empty queue
     - One empty beat. Nothing changes, and the drain rate does not count it.
   * - Start beat of an on-chip packet while ``buf_low`` is raised
     - The packet is dropped and counted. Packets already admitted go on,
       and spill packets are not affected.
   * - A cell needed while no cell is free, first cell of a packet
     - The whole packet is discarded at the top and ``FREE_ABORTS`` rises
       by one. ``portP_ready`` stays high.
   * - A cell needed while no cell is free, later cell of a packet
     - The rest of the packet is discarded, the stored cells are appended
       with ``deq_abort`` and ``deq_eop`` on the last beat of the last stored
       cell, and ``FREE_ABORTS`` rises by one. ``portP_ready`` stays high.
   * - Packet cut short inside the block, and the packets around it
     - Packets before and after it, on its port and in its queue, are
       stored and returned whole. The next packet of the port is admitted as
       usual.
   * - A freed cell and its reuse
     - A cell is freed only after the last bank read of its dequeue has been
       issued, so a new write to it never overtakes that read. Every beat
       returns the data of its own cell.
   * - Bank conflict between a port write and a dequeue read
     - The dequeue read wins, and the latency bound holds. The port's word
       waits at the top.
   * - Bank conflict between ports
     - Ports are served round-robin at each bank. A port's words may be
       written out of order. The order is not visible at the pins.
   * - Multi-cell packets from several ports into one queue
     - Each packet is appended whole, so packets never interleave. The order
       between ports is free.
   * - Spill lanes wanted by more ports than there are lanes
     - A port holds a lane for a whole cell. At the cell's end the lane goes
       to the waiting port with the most words held at the top and the
       highest bound on its buffer (see Cuts), or stays with its owner for
       its next cell while no waiting port ranks as high. A port changes
       lanes only after its earlier halves have left their lane. The order
       between ports is free.
   * - ``spill_ready`` low for a long time
     - ``spill_low`` rises and new spill packets are dropped. Spill packets
       already admitted are cut short with ``spill_abort``, or discarded
       whole, as given under the spill port. ``portP_ready`` stays high.
   * - Spill traffic within the spill port's capacity, ``spill_ready`` high
     - Every spill packet that the port admits reaches the spill port whole.
   * - Spill traffic beyond the spill port's capacity
     - Spill packets are dropped through ``spill_low``, or cut short or
       discarded whole at the top. Which packets are cut is free.
       ``portP_ready`` stays high, and on-chip packets are stored as usual.
   * - Spill packets open at the top reach ``open_limit``
     - ``spill_low`` rises and new spill packets are dropped until one of
       them finishes.
   * - Admission update while a packet is open
     - The packet keeps the decision made at its start beat. Only later
       packets see the update.
   * - Admission update in the cycle of a start beat
     - The start beat uses the old state and epoch.
   * - Switch between on-chip and spill
     - Made only through drop, under the conditions of the epoch rule. Every
       packet of the old epoch finishes before the first packet of the new
       epoch is admitted.
   * - Settings write during a sweep
     - The write is used from the next snapshot on.
   * - Protocol errors on a port stream
     - Repaired and counted as given under the port streams.
   * - APB access during and just after each reset
     - As given under the resets.
