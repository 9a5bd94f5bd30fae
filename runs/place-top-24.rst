Top placement with the link fields and the head decision a cycle apart
======================================================================

Run ``place-top-24`` placed the top (``make synth-top place-top THREADS=4``,
synthesis ``synth-top-10``) on the RTL of commit 35a9a65 with two changes to
the ingress, left uncommitted in the working tree. It is the first top
placement within the goal of -44.4 ps (5% of the 889 ps period): the worst
setup slack is -20.2 ps over every clock, and no endpoint is beyond the goal.

Before
------

Run ``place-top-21`` (4 threads) left seven endpoints beyond the goal, and
``place-top-23`` (6 threads, commit 9a6706f) left 48, nearly all of them the
link arbiter's:

.. code-block:: text

   place-top-21   -75.3  g_port[0].u_port/credit  <- g_port[0].u_port/fifo_rd[]
                  -59.4  u_ingress/link_cells[]   <- u_ingress/offer_seen[7]
   place-top-23  -163.1  u_ingress/link_meta[6]   <- u_ingress/offer_seen[7]
                  -84.7  u_link/wq_cell[1]        <- u_ingress/link_queue[0]
                  -82.5  scan_out[70]             <- u_estimator/pop_count[0][126]
                  -71.9  u_link next-table raddr  <- u_link/pop_id[2]

The link path of ``place-top-23`` runs from the registered copy of the
offers through the round-robin pick, and then the one-hot pick crosses the
spine to select the offer's fields:

.. code-block:: text

    57.41   57.41 v u_ingress/offer_seen[7]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    35.31  314.46 v u_ingress/_5017_/Y (AND5x2_ASAP7_75t_SL)
   142.86  582.44 v u_ingress/_5078_/Y (BUFx12f_ASAP7_75t_SL)
    68.68  758.82 v u_ingress/_5383_/Y (OR4x2_ASAP7_75t_SL)
   177.62  968.66 v u_ingress/link_meta[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          -163.10   slack (VIOLATED)

The credit path is 14 cells inside one port. On the database of
``place-top-23`` it passes with 43.6 ps, and in ``place-top-21`` it failed by
75.3 ps. A third of its delay is the FIFO's 12-way read of the head word:

.. code-block:: text

   106.69  106.69 ^ u_ingress/g_port[0].u_port/fifo_rd[11]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   117.28  372.99 ^ u_ingress/g_port[0].u_port/_07469_/Y (AND2x2_ASAP7_75t_R)
    85.08  650.67 ^ u_ingress/g_port[0].u_port/_10174_/Y (AOI21x1_ASAP7_75t_SL)
    15.86  772.04 ^ u_ingress/g_port[0].u_port/credit$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

Changes
-------

The link arbiter registers its pick as the one-hot grant ``link_gnt``, the
same register that tells the port. In the next cycle the grant selects the
granted port's fields from the port's offer registers into the request
register to the link manager, through one AND-OR. The port clears its offer
only after it has seen the grant, so its offer registers still hold the
picked request in that cycle. The pass over a just-granted port comes from an
encoded copy of the pick and from ``link_port``, which stay beside the
arbiter. A request now reaches the link manager two cycles after its pick
instead of one. The port sees its grant in the same cycle as before, so
releases, credits and the next offer do not move. The pick waits for
``link_ready``, which is low only in reset, because a held request would be
overwritten.

Each port keeps the control fields of its FIFO's head word (``first``,
``last``, ``sop``, ``eop``, spill, the start of a half, the bound id and its
bank) in flops of their own. They are loaded with the word that becomes the
head at the same edge as the FIFO's pointers, from the input register when
the FIFO is left empty and otherwise from the word after the head. The
decision at the head and the credit then start from flops instead of from the
12-way read. Every cycle of the FIFO and the credit loop is unchanged, and the
loop is still 5 cycles.

After
-----

.. code-block:: text

   place: cells 224533, cell area 36374.3 um2, macro area 113118.0 um2
   place: core 206942.3 um2, utilization 72.2%
   place: worst setup slack -20.2 ps, total negative slack -156.0 ps

Setup repair went from -359.8 ps to -14.4 ps and ended with 3 of 1,624
endpoints failing. After legalization 44 endpoints fail, none beyond the
goal:

.. code-block:: text

   endpoints  worst (ps)  endpoint <- startpoint
       1    -20.2  u_link/stat_count[7]        <- u_apb_bridge/stat_addr[0] (clk_half)
      31    -10.2  deq_data[] (output)         <- u_dequeue/deq_data[]
      10     -7.4  u_dequeue/ln_data[]         <- g_bank[8].u_bank/upper_q
       2     -2.2  u_link next-table raddr     <- u_link pop register

The link request register now starts at the grant:

.. code-block:: text

    60.94   60.94 v u_ingress/link_gnt[7]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    94.10  460.65 ^ u_ingress/_4828_/Y (AO22x2_ASAP7_75t_R)
   121.86  703.76 ^ u_ingress/_4830_/Y (OR4x1_ASAP7_75t_SL)
    47.81  751.57 ^ u_ingress/link_meta[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            51.40   slack (MET)

The worst slack into the groups that failed before, read from the placed
database with the flow's SDC at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Worst startpoint
   * - ``u_ingress/link_*``
     - +51.4
     - ``u_ingress/link_gnt[7]``
   * - a port's ``credit``
     - +40.8
     - the port's reset copy, ``g_port[0].u_port/rst_n``
   * - a port's head control flops
     - +136.5
     - the flops themselves
   * - ``u_link/wq_cell``
     - +31.1
     - ``u_ingress/link_queue[3]``

The worst path into a credit register is now the reset of port 0, whose
copy is placed some 600 ps of buffered wire away. The credit's own logic
starts at the head control flops, and its worst path (port 7) passes with
147.6 ps. No path from the FIFO's read pointer reaches a credit register. The remaining paths are outside
the ingress and within the goal. ``stat_count`` is the statistics address
crossing from ``clk_half`` at the bridge to the count lookup in the link
manager, and ``deq_data`` and ``ln_data`` are the dequeue's output pins and
its read select from the banks.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Worst (ps)
     - Total (ns)
     - Failing endpoints
   * - place-top-21
     - 4
     - -75.3
     - -5.9
     - 325 (7 beyond the goal)
   * - place-top-23
     - 6
     - -163.1
     - -8.4
     - 265 (48 beyond the goal)
   * - place-top-24
     - 4
     - -20.2
     - -0.16
     - 44 (none beyond the goal)

The counts for ``place-top-23`` were read from its database, which seeded
this build. The scan-out path of that run is not among the failing endpoints
here.

Synthesis
---------

``synth-top-10`` has 170,900 cells and 52,887 flops (``synth-top-9``:
170,741 and 52,728). ``u_ingress`` grows by 535 cells and 159 flops, mostly
the head control flops of the eight ports.

Bench and checks
----------------

Run ``bench-12`` (``make sim THREADS=4`` on the final tree) passes all twelve
runs in 22.1 s together. ``cells_per_cycle`` is 0.9998 and ``port_gbps``
133.14, as in ``bench-11``, and the worst first beat is 8 cycles. Against
``make sim`` on 35a9a65 in the same session, only ``hazards`` (5,369 to 5,403
cycles) and ``reset_alone`` (41,286 to 41,297) run longer, from the extra
cycle of the link request, and every other run takes the same number of
cycles. ``make fourstate`` passes on the final tree, with no control output
unknown in 4,572 samples after a release, and ``make early-top`` gives
SIGNOFF PARTIAL with no failure.

``signoff run --only lock,design,bench`` passed (17 of 17 bench items) on the
tree before the comments were reworded and before a spine assertion that
repeated the port's own check of a granted offer was dropped. The placement
above was also made before those edits.

After them, ``make synth-top place-top THREADS=4`` was run again on the
final tree. The netlist differs only in its source-line attributes, and
the placement gives the same report, line for line.

Each new assertion was seen to fail on a scratch copy of this RTL, broken for
it and not kept. The breaks were switched by plusargs of the scratch copy, and
the same copy with no break passed ``workload`` and ``hazards``.

.. list-table::
   :header-rows: 1

   * - Break
     - Runs
     - First assertion that failed
   * - head control flops loaded from the word after the head when a pop
       empties the FIFO
     - ``hazards``, ``workload``
     - ``qbm_ingress_port``: the head control flops match the head word
   * - fields selected with the grant two cycles late
     - ``hazards``, ``workload``
     - ``qbm_ingress``: the request carries the fields that stood at its pick
   * - encoded copy of the pick off by one port
     - ``workload`` (``hazards`` stops first on the existing check that no
       port is picked while its grant is out)
     - ``qbm_ingress``: the encoded copy matches the grant
   * - ``link_ready`` low one cycle in 16 after reset
     - ``hazards``, ``workload``
     - ``qbm_ingress``: a request is never held

A break that selects the fields one cycle late is not a hazard and was not
used. The port's offer registers still hold the picked request two cycles
after the pick, because the port changes its state only at the edge after
it sees the grant.

Not done
--------

No clock tree, routing or sign-off run was made on this placement. The
mutant, coverage and gate-level checks of ``signoff`` were not run on this
RTL, and neither was ``make prove-mutants``, the Murphi models or the
bank-write cycle model. The cycle model releases a cell when its link
request is granted and does not follow the request into the link manager, so
the extra cycle does not enter it. The unlisted runs ``spill_stall``,
``line_rate_long`` and ``+burst`` were not run. The paths of
``place-top-23`` outside the ingress (the tail lookup, the scan-out pin and
the next-table address) pass or are within the goal here at 4 threads, and
were not changed, so a placement at another thread count can show them
again.
