Clocks and resets
=================

The block has one clock input for its three related clocks. A single
``clk_core`` trunk, a balanced tree built by script, runs from the
``clk_core`` pin to each point of use. There a clock group
(``qbm_clock_group``) makes the local ``clk_core``, ``clk_half`` and
``clk_qtr`` branches with clock gates of one cell type (``qbm_clock_gate``
around ``ICGx1_ASAP7_75t_R``). The half gates open every second ``clk_core``
cycle and the qtr gates every fourth, so the divided clocks are edge-aligned
with ``clk_core`` and every ``clk_qtr`` edge is a ``clk_half`` edge.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Clock group
     - Branches
     - Serves
   * - ``u_cg_port0`` to ``u_cg_port7``
     - core, half
     - The clock pins of each partition.
   * - ``u_cg_spine``
     - core, half
     - Ingress, link manager and the top's port registers.
   * - ``u_cg_bank``
     - core
     - Bank field and dequeue.
   * - ``u_cg_north``
     - core, qtr
     - Delay estimator and the APB bridge in the north band.
   * - ``u_cg_south``
     - core, qtr
     - Spill gearbox in the south band.
   * - ``u_cg_fwd``
     - half, qtr
     - ``clk_half_out`` and ``clk_qtr_out``.

The enables of every group come from one phase counter in ``qbm_clock_gen``
through registered signals on the trunk, and every group retimes them
through the same number of registers, so every gate opens on the same edge.
The SDC has one ``create_generated_clock`` for each divided clock, listing
all of its gate outputs.

No gate has a constant on its enable or its test pin. OpenSTA passes no edge
through a clock gate held open, and the flow would then leave that gate's
registers untimed while sign-off times them. The core gates therefore take
their enable from a register, and ``test_mode`` and ``scan_en`` stay free in
the flow's SDC and are set by case analysis only in sign-off's modes.
``test_mode`` drives the test pin of every gate, so in scan shift mode every
gate is open and the dividers are bypassed.

Crossings
---------

Paths among ``clk_core``, ``clk_half`` and ``clk_qtr`` are timed at their
true edges. None of them is false, and the gearboxes are written so that no
multicycle path is needed for data. Only the reset copies of the clock
groups have multicycle paths, each backed by an assertion in
``qbm_clock_group``:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - From (``clk_core`` register)
     - To
     - Setup and hold cycles of ``clk_core``
   * - ``rst_out_n`` of ``u_cg_port0`` to ``u_cg_port7``
     - ``port*_ready`` pins (``clk_half``)
     - 2 and 1
   * - ``rst_out_n`` of ``u_cg_south``
     - ``spill_valid`` and ``spill_lane_valid`` pins (``clk_qtr``)
     - 4 and 3
   * - ``rst_qtr_q`` of ``u_cg_north`` and ``u_cg_south``
     - every ``clk_qtr`` register and gate enable
     - 4 and 3

Each of these registers rises only on the ``clk_qtr`` edge before the
domains leave reset, and falls only in reset, after the divided gates have
shut. The assertion fails if a ``clk_qtr`` edge follows a change of the
register within three ``clk_core`` cycles. In scan shift the clocks are not
divided, and these paths keep one cycle.

Every large unit takes its own ``clk_core`` copy of the released reset, so
that no reset net spans the die. Crossings with ``pclk`` go through a synchronizer
with held data, and each is bounded by ``set_max_delay`` of one ``clk_core``
period (0.889 ns). ``clk_thru`` clocks only the pass-through and crosses to
no other clock.

The admission update crosses from ``clk_qtr`` in the north band to
``clk_half`` in the partitions. The estimator launches it at a ``clk_qtr``
edge, and all eight partitions write it into their tables at the first
``clk_half`` edge after that, the same edge for all eight. The four-state
simulation checks that every update lands at that edge.


Budgets
-------

Because the split into core and half is made at each partition's clock pins,
the two clocks share everything up to there, and the on-chip variation acts
only on the short unshared part.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Budget at SS
     - Value
   * - ``clk_core`` pin to the partition clock pins, gate included
     - 350 ps
   * - partition internal tree, both clocks
     - 280 ps
   * - total insertion of every ``clk_core``-family register
     - at most 715 ps (630 ps planned)
   * - skew between a partition's ``clk_core`` and ``clk_half`` trees
     - 30 ps
   * - spread of mean arrivals at the eight partitions and the top's port
       registers
     - 30 ps
   * - derate on the unshared path of a crossing inside a partition
     - 33 ps
   * - unshared branch, gate and tree of a top-to-partition crossing, each
       side
     - below 400 ps
   * - derate on a top-to-partition crossing
     - below 40 ps
   * - forwarded clock pin against the mean arrival at its port registers
     - 30 ps
   * - skew on any path among the related clocks, through the hierarchy, at
       SS and FF
     - at most 100 ps

The total insertion is 350 + 280 = 630 ps, 85 ps inside the 715 ps limit.
The top's SRAM clock pins join the register tree, and the top's registers
that talk to a partition are clocked later by the partition's internal
insertion so that their arrival matches the partition's registers.

Derate arithmetic
~~~~~~~~~~~~~~~~~

Sign-off applies 5% of on-chip variation. For a setup check it takes the
launch clock path 5% late and the capture clock path 5% early from their
last common point. If the two clock paths run U\ :sub:`launch` and
U\ :sub:`capture` apart after that point, the check loses
0.05 x (U\ :sub:`launch` + U\ :sub:`capture`).

A crossing inside a partition (a gearbox path, for example) has its common
point on the trunk at the partition's clock group. Each side runs through
its gate (about 50 ps) and the partition's tree (280 ps):

.. code-block:: text

   derate       0.05 x (330 + 330)   = 33 ps
   tree skew                          = 30 ps
   total                              = 63 ps, 37 ps inside 100 ps

Had the gates sat together at the clock generator, the clocks would share
only about 100 ps and run about 530 ps apart on each side:

.. code-block:: text

   derate       0.05 x (530 + 530)   = 53 ps
   skew as budgeted without derate    = 70 ps
   total                              = 123 ps, above 100 ps

This is why every point of use has a clock group of its own.

A crossing from a top register to a partition register, such as the
estimator's admission update from the north band to port 0, has its common
point further up the trunk. On the partition side about 210 ps of top branch
and gate are unshared, plus the partition's 280 ps tree, and the north band's
side is about as long. The partition register may also sit up to the 30 ps
tree skew away from its partition's mean arrival:

.. code-block:: text

   derate       0.05 x (490 + 490)   = 49 ps
   spread of mean arrivals            = 30 ps
   partition tree skew                = 30 ps
   total                              = 109 ps, above 100 ps

These crossings are therefore budgeted apart. Before the partition is
hardened, the unshared branch, gate and partition tree are held below 400 ps
together on each side:

.. code-block:: text

   derate       0.05 x (400 + 400)   = 40 ps
   spread of mean arrivals            = 30 ps
   partition tree skew                = 30 ps
   total                              = 100 ps

This leaves no margin. With the partition's tree at 280 ps, the top branch
and gate up to a partition must come below 120 ps, which the trunk reaches by
branching to each partition's clock group from a point beside the stack.
Otherwise the partition's tree budget falls to 400 - 210 = 190 ps. The
choice has to be made before hardening, because the partition's tree cannot
change afterwards without hardening it again. The flat timing script reports
these crossings at SS and FF for ``u_port0`` and ``u_port7``, together with
the gearbox, occupancy and admission paths. The hold check at FF has the
same form with shorter delays.

Forwarded clocks
~~~~~~~~~~~~~~~~

``clk_half_out`` and ``clk_qtr_out`` leave from a clock group of their own,
padded so that their pin arrival matches the mean arrival at the port
registers they serve (about 630 ps at SS) within 30 ps. Without the padding
the forwarded edge would reach the pin about 300 ps before the registers
clock, and source data changing just after the pin edge would miss hold on
every port input while sign-off, which counts from the mean register
arrival, would pass. The flat timing script times the ``port*`` and
``spill_*`` pins against the forwarded clocks at SS and FF and reports the
pin-to-register offset.


Resets
------

``rst_core_n`` resets the ``clk_core`` family (``clk_core``, ``clk_half``
and ``clk_qtr``, the partitions included) and ``rst_apb_n`` resets the
``pclk`` domain. The ``clk_thru`` domain holds only the pass-through data and
has no reset. Every reset is asserted asynchronously into a two-flop
synchronizer. Every flop but the synchronizers uses a synchronous reset, so
it takes a plain scan flop.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

On assertion the synchronizer clears at once. The phase counter and every
group's reset go to reset, and the divided gates close (the half and qtr
enables are 0 at the counter's reset value), so ``clk_half``, ``clk_qtr`` and
both forwarded clocks stop. ``clk_core`` keeps running, so the ``clk_core``
flops take their synchronous reset. The ``clk_half`` and ``clk_qtr`` flops
see no edge until the release sequence, so they keep their old state while
the reset is asserted. ``portP_ready``, ``deq_req_ready``, ``deq_valid`` and
``spill_valid`` are therefore gated both with the ``rst_core_n`` pin, so that
they fall at once, and with the clock group's reset, so that they stay low
until the release edge even when the pin has already risen.

On release the synchronizer lets the phase counter run first, and the
divided gates start together: the first ``clk_half`` edge is also the first
``clk_qtr`` edge, 8 ``clk_core`` cycles after ``rst_core_n`` rises in the
four-state simulation. From then on every ``clk_qtr`` edge is a
``clk_half`` edge. At least two ``clk_qtr`` cycles later every
group's reset rises in the ``clk_core`` cycle before one ``clk_qtr`` edge,
so all three domains leave reset together on that edge. By then every flop
of every domain has seen at least two edges of its clock in reset, and
``clk_half`` and ``clk_qtr`` keep rising on the same ``clk_core`` edge.
The four-state simulation releases the reset in mid-traffic at each of the
four counter phases and checks the forwarded clocks, that nothing moves
before the release, that every ``clk_qtr`` edge is a ``clk_half`` edge, and
the cell boundaries after the release.

Minimum lengths
~~~~~~~~~~~~~~~

The release sequence itself holds every domain in reset for two ``clk_qtr``
cycles with its clock running, and it includes the time for the pipelines
to clear. The assertion only has to reach the reset registers of the clock
groups. The pin may take one ``clk_core`` cycle to reach the synchronizer
(its ``set_max_delay`` bound), and the group copies that gate the ready and
valid outputs fall two ``clk_core`` edges later. A pulse of 4 ``clk_core``
cycles therefore ends after they are low, and a shorter one could let these
outputs rise again with the pin while the block is not yet in reset.

The ``pclk`` side adds nothing to the length of ``rst_core_n``.
``rst_apb_n`` and the ``pclk`` copy of ``rst_core_n`` each pass through a
synchronizer that clears at once on any pulse and releases two ``pclk``
edges after the pin rises, and the flops behind it take the reset at the
next ``pclk`` edge. The interface chapter gives 4 ``clk_core`` cycles for
``rst_core_n`` and 2 ``pclk`` cycles for ``rst_apb_n``, the length at which
the testbench applies it.

Settings across the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` family never keeps settings of its own that software cannot
read. It requests a snapshot of the APB settings as each sweep starts and
after its own reset, through a handshake with held data. A reset of either
side alone is therefore followed within one sweep by settings that match
what APB reads back, and ``apb_pready`` never waits on the ``clk_core``
family for a settings access. Status and counter reads do wait for the
``clk_core`` family, with the 64-cycle limit given in the interface chapter.

Handshakes across the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status read and the settings snapshot each cross between ``pclk`` and
the ``clk_core`` family as a pair of toggles with held data. For a read, the
APB side toggles ``rd_req`` with the address held beside it, and the bridge
answers on ``clk_half`` by toggling ``rd_ack`` with the value held in
``rd_data``. For a snapshot, the estimator toggles ``snap_req`` on
``clk_core``, and the APB side answers by copying the settings and toggling
``snap_ack``. Each side sees the other's toggle through a two-flop
synchronizer and sends a new request only when the two toggles are equal.

The core reset clears both ends of both pairs. The ``clk_core`` family
clears its own ends in its reset. The APB side clears ``rd_req``, the read
address, ``snap_ack`` and the held copy while its synchronized copy of
``rst_core_n`` is low, and in that time it answers no snapshot and ends a
waiting core read with the error response. ``rst_apb_n`` clears neither
pair. A read cut short by it is still answered, and the next core read
waits for that answer before it sends its own request, so a late answer
never completes a later read.

``clk_half`` and ``clk_qtr`` stop during the core reset, and ``pclk`` may
run or be stopped. Three rules keep the pairs in step at the release:

* The APB side's core-reset synchronizer has as many stages as the
  handshake synchronizers, so these hold current values when it releases,
  also after ``pclk`` was stopped.
* The bridge serves a request only after it has seen ``rd_req`` equal to
  ``rd_ack`` once after its reset. With ``pclk`` stopped through the reset,
  the APB side still holds its old request at the release and clears it at
  its first edge after the restart.
* The estimator needs no such guard. ``clk_core`` runs during the reset
  and keeps its synchronizer current, and the estimator asks only when
  ``snap_ack`` equals ``snap_req``, so a stale acknowledge only makes it
  wait until the APB side clears it.

The bridge must see the cleared request before the APB side can send a new
one. The APB side sends its first request after the core reset on the third
``pclk`` edge after ``rst_core_n`` rises at the earliest, so more than two
``pclk`` cycles after the rise. The first sample of ``rd_req`` that the
bridge compares after its reset is taken no later than 12 ``clk_core``
cycles after the rise, and the pin may reach the two synchronizers up to
one ``clk_core`` cycle apart. Two ``pclk`` cycles must therefore last longer
than 13 ``clk_core`` cycles (11.6 ns), which leaves 8.4 ns at 100 MHz.
