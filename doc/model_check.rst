Model checking of the link manager and the epoch switch
=======================================================

The order of a queue's packets rests on two protocols. The link manager keeps
each queue as a linked list of cells and appends and pops in a one-cycle loop,
with bypasses where an append and a pop meet on one queue. The epoch switch
orders a queue's packets across the on-chip path and the spill path. Each
protocol has a Murphi model that is checked exhaustively with rumur at the
smallest size where requests collide. The link manager model follows the
pipeline cycle by cycle with all its tables. The epoch switch model follows the
messages between the estimator, the partitions, the two paths and the egress.

The rules below are the ones that the models pass with. Where the first form of
a rule failed, the counterexample is given in `Counterexamples`_, and every
counterexample is written so that it can be run as a directed test.


Running the models
------------------

The models need the Debian package ``rumur`` and gcc. Each model is turned into
a C verifier, compiled with ``-O2 -mcx16`` and run on one thread, with a limit
of five minutes. Generated C, binaries and logs are placed in ``build/murphi``.

=========================  ==========================================================
Target                     What it does
=========================  ==========================================================
``make model``             checks both models and fails if either reports an error,
                           times out, or cannot be built
``make model-broken``      builds every broken variant in ``build/murphi/broken``
                           and fails unless each reports its own expected error
=========================  ==========================================================

Neither target runs in CI. A failing model prints a counterexample trace in its
log, one rule firing per step, with the state variables that changed.

The figures below come from ``make model`` and ``make model-broken`` on the
development machine (rumur 2025.02.02, gcc 12.4).

==================  ====================================  ===========  ========  ========
Model               Size                                  States       Time      Result
==================  ====================================  ===========  ========  ========
link pipeline       2 queues, 4 cells, 2 ports            129,096      31 s      no error
epoch switch        1 queue, 2 ports, 3 packets a port,   1,157,487    51 s      no error
                    2 per path, other traffic on port 0
==================  ====================================  ===========  ========  ========


Link manager pipeline
---------------------

One rule firing is one clk_core cycle. In each cycle the egress can pop one
queue, one port can take a free id or send one link request, and the dequeue
can release one cell. All reads see the registers and tables as they were at
the start of the cycle, and all writes take effect at its end.

=====================  =============================================================
Element                Model
=====================  =============================================================
queue registers        head, head metadata, tail and count per queue, and the flag
                       that marks the next popped cell as the start of a packet
next table             successor id and successor metadata per cell, read with one
                       cycle of latency, old data on a read of the entry written in
                       the same cycle, never cleared
pop stage register     valid, queue, whether the pop took the last cell, and the
                       table's read data
write queue            chain writes and appends in order, one retired a cycle
free list              FIFO, filled in id order at reset as the reset counter does,
                       a released id can be taken in the next cycle
cells in flight        popped cells in order, released after any delay
ports                  packets of one or two cells, chained privately and appended
                       whole at the last cell, or truncated with abort when no id
                       is free for the second cell
=====================  =============================================================

Metadata is reduced to three values: no eop, eop, and eop with abort.

Each cycle runs in this order:

#. The pop reads the head registers, or the table's read data when the bypass
   applies, checks the queue's count, starts the next-table read and
   decrements the count.
#. The oldest write retires. A chain write sets the predecessor's entry. An
   append tests the count after this cycle's pop. At zero it loads the head
   registers, otherwise it writes the entry of the tail. It then sets the tail
   and adds its cells to the count.
#. The pop of the previous cycle writes its read data into the head registers,
   unless it took the last cell or an append loaded the head of that queue in
   this cycle.
#. The pop stage register is loaded, the port's request enters the write queue,
   and the oldest cell in flight may be released to the free list.

The model checks the following after every cycle and at every pop.

=========================  =====================================================
Check                      Condition
=========================  =====================================================
ownership                  every cell id is in exactly one place: the free list,
                           an open packet at a port, an append in the write
                           queue, a queue, or in flight
queue lists                each list walked from its head through the next table
                           gives the queue's reference cells in order, ends at
                           the tail, and has the count's length
pop                        a pop returns the queue's next reference cell, its
                           metadata and its start of packet, and returns empty
                           only when no packet is visible
one address                the next table is never read and written at one entry
                           in one cycle
one write pending          the write queue never holds more than one request
drain                      from every state, a state with every cell free can be
                           reached, and no state is a deadlock
=========================  =====================================================

The reference of each queue is the list of cells of the appends that have
retired, in retire order, whole packet by whole packet. The pop check is
therefore the order check: per queue, FIFO by packet, and packets never
interleaved.

Stale entries are left undefined in the model. Every entry starts undefined
because the table is never cleared, and a popped cell's entry becomes undefined
after its read. In the hardware such an entry still holds an old id, so any use
of it would give a cell that belongs elsewhere. The model reports the use at
once instead.

The model leaves out epochs, bank reads, the free FIFO's push and pop buffers
and its register file latency, packets of more than two cells (chains of more
than one link), and more than two queues. The dequeue releases a cell after any
delay of one cycle or more, which covers the real delay.

The model also keeps one entry per cell, while the register file packs three
entries into one word. A read and a masked write of different entries of one
word in one cycle are correct with the old-data read, because the write leaves
the entry being read unchanged. The model tests the live count when an append
retires. An implementation that computes the test a cycle earlier must give the
same result as the count after the pop, and only the testbench covers that.


Epoch switch
------------

The model covers one queue and the events that move its packets. Each rule
firing is one event, and events interleave freely, so every order of delays is
covered.

====================  ==================================================================
Event                 Effect
====================  ==================================================================
decide                the estimator sets a new admission state for the queue: on-chip,
                      spill or drop. A change of path increments the epoch
land                  the update is written in every partition's admission table in
                      one cycle, and each port's admitted counts are sampled
admit                 a partition admits a packet of the queue with the state and
                      epoch of its table entry
admit other           port 0 admits a packet of another queue on either path
finish                a port's oldest packet on a path is appended to the on-chip list
                      or accepted at the spill port, and counts as finished
dequeue               the egress takes the head of the on-chip list, whose epoch is
                      the link manager's single epoch register of the queue
read spill            the egress takes the oldest spilled packet
next epoch            the egress moves to the next epoch
====================  ==================================================================

A port's packets finish in order on each path, but not across the two paths.
An unexpected message is an error: a partition that admits a packet in an epoch
that the egress has left, and an egress that takes a packet outside its epoch,
stop the check.

The path change is checked in this form:

#. The estimator first sets the queue to drop, with the epoch unchanged.
#. In the cycle in which that update is written in the partitions, each port's
   admitted counts are sampled, one count for each path.
#. The queue leaves drop for the other path, with the epoch incremented, only
   when every port's finished count on each path has reached its sample. A
   change to on-chip also waits until the queue's on-chip count is zero.

The egress keeps one epoch per queue, starting at 0. It takes the head of
either path that carries that epoch. When neither head carries it and a packet
of the queue waits on either path, it moves to the next epoch. On the on-chip
path the egress learns the head's epoch by dequeuing, so it holds at most one
dequeued packet per queue while it finishes the previous epoch on the spill
path. The model lets the egress see both heads directly.

=================================  ===============================================
Check                              Condition
=================================  ===============================================
order                              the egress receives each port's packets of the
                                   queue in admission order, and only packets of
                                   its current epoch
no packet behind the egress        no packet, in a partition, on the way or on a
epoch                              path, carries an epoch that the egress has left
list holds one epoch               every packet in the on-chip list has the epoch
                                   of the list's epoch register
drain                              from every state, a state with every packet at
                                   the egress can be reached, and no state is a
                                   deadlock
=================================  ===============================================

Two representations keep the state space small. Epochs are stored relative to
the egress epoch and shift down when the egress moves on, so the model does not
repeat itself for each of the 16 epoch values. The live epochs never spread over
more than five values in the model, so the 4-bit epoch cannot alias there. Admission order is kept
as the number of older packets of the same port that the egress has not yet
taken.

The estimator's thresholds are reduced to two conditions. Spill admission needs
an on-chip occupancy of at least one cell, because the spill threshold is never
negative. A change to on-chip needs an occupancy of zero. Any other decision is
free. The estimator issues no update while the previous one is still on its way,
because a queue is visited once a sweep.

The model leaves out packet drops (a dropped packet is simply not admitted),
spill halves and lanes (a spilled packet moves whole), the HBM controller
(taken as one FIFO per queue from the spill port to the egress), the delay of
the finish events to the estimator (a later count only delays the fence), and
other queues at port 1. A wider run with other traffic at both ports on both
paths and two packets a port gave 4,504,185 states in 226 s with no error. It is
not part of ``make model`` because it comes close to the limit.


Rules the models make exact
---------------------------

The specification takes these rules from the models.

Link manager:

#. An append becomes visible at the end of the cycle in which it retires. A pop
   of an empty queue in that same cycle returns ``pop_empty``.
#. A pop decrements the queue's count in its own cycle. The head registers are
   written from the table's read data in the next cycle.
#. A pop uses the table's read data as its id and metadata (the bypass) exactly
   when the previous cycle popped the same queue and that pop did not take the
   last cell. Otherwise it uses the head registers. After a pop that took the
   last cell, an append that met it has loaded the head registers, and that id
   takes priority over the read data.
#. A pop that takes the last cell does not write the head registers.
#. An append that retires in a pop's cycle tests the count after the pop. At
   zero it loads the head registers and does not write the next table.
#. When an append loads the head registers in the cycle after a pop of the same
   queue, the load takes priority over that pop's write-back.
#. The head metadata comes with the id on every path into the head registers
   and into the bypass.
#. The next table is never read and written at one entry in one cycle, so the
   register file's old-data behaviour is never relied on. The RTL asserts this.
#. With one link request a cycle and one retire a cycle, the write queue holds
   at most one request and ``link_ready`` never falls. The RTL asserts this.
#. ``pop_sop`` comes from a per-queue flag that the eop of each popped cell sets
   and that any other popped cell clears.
#. A freed id is released once, from the oldest cell in flight, and every
   popped cell is released even when no further pop follows.

Epoch switch:

#. A queue changes path only from drop, in the three steps given in
   `Epoch switch`_.
#. Each partition reports its admitted packets per path, and the estimator
   counts finished packets per path (appends and discards at the top on-chip,
   last halves accepted on spill). A single count per port fails because a
   port's packets finish out of order across the paths.
#. The admitted counts are sampled in the clk_half cycle in which the drop
   update is written in the partitions, after the count of a start beat decided
   in that cycle. A sample taken when the estimator decides misses the packets
   admitted while the update is on its way.
#. A change to on-chip waits until the queue's on-chip count is zero. This
   keeps one epoch in the on-chip list, which makes the link manager's single
   epoch register per queue correct for ``deq_epoch``.
#. The admission update of a queue reaches all partitions in the same cycle.
#. The egress follows the rule given in `Epoch switch`_. It cannot wait for
   proof in the form of a later epoch on the same path, because such a packet
   never comes if the traffic stops.

A direct switch between on-chip and spill, fenced only on the packets of the
epoch before the previous switch, was checked first. It fails, because packets
admitted just before a switch can finish after the first packets of the new
epoch have reached the egress. Going through drop closes the old epoch before
the new one starts. While a queue waits in drop its new packets are dropped, for
as long as the last packet admitted before the drop takes to finish.


Counterexamples
---------------

Each broken variant changes one rule of a model. ``make model-broken`` builds
them from the models and checks that each reports its expected error. The
length of a link manager trace is counted in clk_core cycles after reset, and
that of an epoch switch trace in events.

===================================  =========================================  ===========================  =======
Variant                              Rule changed                               Error                        Length
===================================  =========================================  ===========================  =======
last_pop_writes_head                 a last-cell pop writes the head            queue lists                  4
write_back_beats_head_load           the write-back wins over an append's load  queue lists                  5
append_sees_count_before_pop         an append tests the count before the pop   one address                  3
bypass_after_last_pop                bypass also after a last-cell pop          pop takes a stale head       4
no_back_to_back_bypass               no bypass                                  pop order                    5
bypass_metadata_from_head            bypass takes the head metadata             pop metadata                 6
release_popped_cell                  release frees the cell just popped         ownership                    4
retire_waits_for_pop                 the write queue waits for the pop stage    one write pending            4
release_only_with_pop                a cell is released only by a later pop     deadlock                     7
switch_without_drop                  direct switch, no drop step                no packet behind the egress  9
switch_without_drop_egress_waits     direct switch, egress waits for proof      drain                        19
no_fence                             leave drop without the fence               no packet behind the egress  11
sample_at_decision                   counts sampled when the estimator decides  no packet behind the egress  11
one_count_per_port                   one finished count per port                no packet behind the egress  13
on_chip_with_list_not_empty          change to on-chip with cells in the list   list holds one epoch         12
===================================  =========================================  ===========================  =======

In the link manager sequences, all packets come from port 0 to queue 0, cells
are taken from the free list in the order 0, 1, 2, 3, and cycles without a pop
of queue 0 are marked. A pop of queue 0 in the first two cycles returns empty.

Pop meets an append on a one-cell queue
  Used by last_pop_writes_head (4 cycles), append_sees_count_before_pop
  (3 cycles), bypass_after_last_pop (4 cycles) and release_popped_cell
  (4 cycles).

  #. Port 0 sends a one-cell packet A (cell 0).
  #. A's append retires into the empty queue and loads the head. Port 0 sends a
     one-cell packet B (cell 1). The pop returns empty, because A becomes
     visible only at the end of the cycle.
  #. The pop takes A, the last cell, and reads A's stale entry. B's append
     retires in the same cycle, finds the count zero after the pop and loads the
     head with B. With the count before the pop, B's append writes A's entry
     instead, in the cycle in which the pop reads it.
  #. The head must still hold B. With the write-back of the last-cell pop left
     in, A's stale entry overwrites it. A pop in this cycle must take B from the
     head registers, not the stale read data. If the pop takes B while the
     dequeue releases a cell, the released cell must be A.

  The directed test runs these four cycles and expects B, with eop, as the next
  cell of queue 0, and A, then B, back in the free FIFO.

Write-back meets a head load
  Used by write_back_beats_head_load (5 cycles).

  #. Port 0 sends a one-cell packet A (cell 0).
  #. A's append loads the head. Port 0 sends a one-cell packet B (cell 1).
  #. B's append writes A's entry (count 2). No pop of queue 0.
  #. The pop takes A and reads B from the next table. Port 0 sends a one-cell
     packet C (cell 2).
  #. The pop takes B through the bypass, the last cell. C's append finds the
     count zero and loads the head with C, and A's pop tries to write B into the
     head in the same cycle. The head must hold C.

Back-to-back pops of one queue
  no_back_to_back_bypass (5 cycles) runs cycles 1 to 3 of the previous
  sequence, so queue 0 holds A and B. In cycle 4 the pop takes A, and in cycle 5
  the pop takes B from the table's read data. From the head registers it would
  get A again.

  bypass_metadata_from_head (6 cycles) uses one two-cell packet.

  #. Port 0 sends the first cell A (cell 0).
  #. Port 0 sends the second cell B (cell 1), whose chain write sets A's entry
     to B with eop.
  #. The chain write retires and port 0 sends the append of A and B.
  #. The append loads the head with A (count 2).
  #. The pop takes A, without eop.
  #. The pop takes B through the bypass and must return eop from the read data.
     The head metadata still holds A's.

Write queue stall
  Used by retire_waits_for_pop (4 cycles). Port 0 sends one-cell packets in
  cycles 1, 3 and 4 and queue 0 is popped every cycle. The append sent in cycle
  3 retires in cycle 4 while the pop stage holds the pop of cycle 3. If the
  write queue waits for the pop stage, two requests are pending after cycle 4.
  The directed test appends and pops every cycle and asserts that ``link_ready``
  stays high.

Release after the last pop
  Used by release_only_with_pop (7 cycles). Port 0 sends one-cell packets
  (cells 0 to 3) in cycles 1 to 4 and queue 0 is popped every cycle, so the pops
  of cycles 3 to 6 take the four cells and the free FIFO is empty. With no
  further pop, every cell must still come back. The directed test stops the
  traffic after a burst and expects ``free_count`` to return to the full number
  of cells.

In the epoch switch sequences, P1, P2 and P3 are packets of the queue and X is
a packet of another queue. The queue starts on-chip in epoch 0.

Direct switch
  switch_without_drop (9 events).

  #. Port 0 admits P1, on-chip, epoch 0.
  #. Port 0 admits P2, on-chip, epoch 0.
  #. P1 is appended.
  #. The estimator switches the queue to spill, epoch 1. There was no earlier
     switch, so the fence is clear.
  #. The update is written in the partitions.
  #. Port 0 admits P3, spill, epoch 1.
  #. P3 is accepted at the spill port.
  #. The egress dequeues P1.
  #. The on-chip list is empty and the spill head carries epoch 1, so the egress
     moves to epoch 1, and P2 will arrive after P3.

  The directed test sends a short P1 and a long P2 from one port, switches the
  queue to spill while P2 arrives, and sends a short P3. The egress must receive
  P1, P2, P3 in that order.

Egress that waits for proof
  switch_without_drop_egress_waits (19 events). The queue switches to spill,
  back to on-chip and to spill again while both ports send packets, and then the
  traffic stops. An egress at epoch e that waits for a packet of epoch e + 2 on
  the same path before it moves on never takes the packets of epoch e + 1. The
  directed test switches a queue to spill, sends a few packets, stops, and
  expects every packet at the egress.

Leaving drop too early
  no_fence (11 events) and sample_at_decision (11 events).

  #. The estimator sets the queue to drop.
  #. Port 0 admits P1, on-chip, epoch 0, before the update is written.
  #. Port 0 admits P2, on-chip, epoch 0, before the update is written.
  #. The update is written. The sample holds P1 and P2, or nothing when it was
     taken at event 1.
  #. P1 is appended.
  #. The estimator leaves drop for spill, epoch 1, while P2 is unfinished.
  #. The update is written.
  #. Port 0 admits P3, spill, epoch 1.
  #. P3 is accepted at the spill port.
  #. The egress dequeues P1.
  #. The egress moves to epoch 1, and P2 will arrive after P3.

  The directed test admits two packets in the clk_half cycles between the
  estimator's drop decision and the write of the update, the second one long.

One count per port
  one_count_per_port (13 events).

  #. The estimator sets the queue to drop.
  #. Port 0 admits P1, on-chip, epoch 0.
  #. Port 0 admits P2, on-chip, epoch 0.
  #. The update is written. Port 0 owes two finished packets.
  #. Port 0 admits X to spill.
  #. P1 is appended.
  #. X is accepted at the spill port. A single count now shows two finished
     packets, and the fence clears while P2 is unfinished.
  #. The estimator leaves drop for spill, epoch 1.
  #. The update is written.
  #. Port 0 admits P3, spill, epoch 1.
  #. P3 is accepted at the spill port.
  #. The egress dequeues P1.
  #. The egress moves to epoch 1, and P2 will arrive after P3.

On-chip again with cells in the list
  on_chip_with_list_not_empty (12 events).

  #. The estimator sets the queue to drop.
  #. Port 0 admits P1, on-chip, epoch 0.
  #. The update is written.
  #. P1 is appended. The egress does not dequeue.
  #. The estimator sets spill, epoch 1, and the update is written.
  #. The estimator sets drop, and the update is written.
  #. The estimator sets on-chip, epoch 2, while P1 is still in the list, and the
     update is written.
  #. Port 0 admits P2, on-chip, epoch 2, and P2 is appended. The epoch register
     now says 2, and P1 is dequeued with ``deq_epoch`` 2.

  The directed test holds the egress off the queue, switches it to spill and
  back, and expects the return to on-chip to wait until P1 has been dequeued.
