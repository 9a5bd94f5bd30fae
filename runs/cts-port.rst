Partition clock trees and repair after the tree
===============================================

Runs ``cts-port-1`` and ``cts-port-2`` built the partition's two trees on the
database of ``place-port-2`` and repaired setup and hold at SS and FF
(``make cts-port``). The trees are of ``BUFx12_ASAP7_75t_L``, with clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``). The SDC is read
again once the tree is built, so that the port budgets count from the mean
register arrival at each corner.

Balance of the two trees
------------------------

The stock tree gives ``clk_half`` 197 ps more insertion than ``clk_core``,
because ``clk_half`` reaches 7,664 flops through 145 clock gates and
``clk_core`` reaches 180 flops directly. The gearbox paths between the two
clocks are timed at their true edges, so the cts stage puts delay buffers
(``BUFx4_ASAP7_75t_L``) between the ``clk_core`` pin and its tree until the
mean arrivals at SS meet within 10 ps:

.. code-block:: text

   cts: clk_half mean arrival +196.8 ps from clk_core's
   cts: 8 delay buffers on clk_core, clk_half mean arrival +8.4 ps from clk_core's
   cts: clk_core mean arrival 325.3 ps
   cts: clk_half mean arrival 333.2 ps

Both trees are therefore about 330 ps deep at SS, 50 ps over the 280 ps
that the clocking chapter budgets for the partition's tree. The total of
350 + 333 = 683 ps stays under the 715 ps limit, and the top's branch and gate
to a partition must come under 67 ps instead of 120 ps to keep the
top-to-partition crossings within their 400 ps. Inside ``clk_half`` the
gated groups spread from 290 to 379 ps (89 ps): each group is balanced
within a few ps, but the groups stand apart by up to 60 ps, since the tree
builder pads the shallow gated branches in steps of one buffer.

Scan order and hold
-------------------

In ``cts-port-1`` the chains still followed placement alone. Each step of a
chain from one gated group to another meets that skew, and hold repair ran
out of buffers:

.. code-block:: text

   cts: FF setup worst 136.4 ps, total 0.0 ps; hold worst -28.3 ps, total -16594.2 ps
   [INFO RSZ-0046] Found 6117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7085 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Of the 3,537 hold misses at FF without margin, 3,285 ended at scan inputs
(``SI``) and 252 at ``u_rx/beat_data`` from the ``rx_data`` pins. The scan
stage now keeps the flops behind one clock gate together within each band,
in the order in which the serpentine path meets their gate. A chain then
changes group about once for each gate in its band, not at almost every
step.
``cts-port-2`` is the same tree on the reordered chains:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-port-1``
     - ``cts-port-2``
   * - hold before repair, SS (worst, total, ps)
     - -40.9, -3,941.4
     - -39.6, -208.6
   * - hold before repair, FF (worst, total, ps)
     - -28.3, -16,594.2
     - -28.5, -612.8
   * - hold buffers
     - 7,085, then RSZ-0060
     - 663
   * - setup after repair, SS (worst, total, ps)
     - not reached
     - +5.7, 0.0
   * - setup after repair, FF (ps)
     - not reached
     - +190.2
   * - hold after repair, SS and FF (ps)
     - not reached
     - +8.5, +8.5

Setup before repair was -162.9 ps at SS, on the enables of the 64 drop
counters' gates in ``u_admission``. Synthesis folded the synchronous reset
into those enables, so ``rst_core_n`` (input delay 267 ps) reaches them
through the reset fan-out, and the gate is clocked about 110 ps before the
flops it serves and needs 77 ps of setup. Repair closed it (168 cells
resized, 16 buffers removed and 12 added). Repair uses a
10 ps margin for setup and for hold, the hold margin to cover the 4 to 6 ps
by which a block's hold was seen to be worse in flat timing.

Each run took 3 min 40 s from the scan stage on, with 6 threads.

Mean arrival on the tree
------------------------

The cts stage measures each tree with ``mean_clock_arrival``, which the
partition's SDC brings in when it sources the sign-off's ``sdc.tcl`` for its
port budgets. The stage reads the SDC on load, so the procedure is defined
before its first use. On the ``6_cts.odb`` of ``route-port-1``, at SS with
placement parasitics, it was compared with ``report_arrival`` on a sample of
register clock pins:

.. code-block:: text

   check: clk_core mean_clock_arrival 324.38 ps
   check: clk_core 180 register clock pins
   check: u_gearbox/data_select[0]$_SDFFE_PN1P_/CLK per-pin 326.69 ps
   (clk_core ^) r 306.33:347.04 f ---:---
   check: clk_half mean_clock_arrival 323.37 ps
   check: clk_half 7664 register clock pins
   check: u_admission/adm_count_chip[0]$_SDFFE_PN0P_/CLK per-pin 315.49 ps
   (clk_half ^) r 295.41:335.58 f ---:---

Each pin counts with the midpoint of its early and late rising arrival
(derates included), clock gates are left out, and the means equal the
stage's own report (324.4 and 323.4 ps).
