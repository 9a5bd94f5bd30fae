Scan chains ordered by clock leaf
=================================

Repair after the partition's tree added 4,914 hold buffers in
``route-port-4``, an eighth of the partition's cells. Nearly all of them
sat on scan chain steps. The chains are stitched by location before
placement, so consecutive registers mostly hang on different leaves of the
tree, and behind different clock gates. At FF, with the 5% derates on the
part of the two clock paths that they do not share, a step between two
leaves sees up to 30 ps of skew:

.. code-block:: text

   u_buffer/data[1][1790] QN -> u_buffer/data[0][764] SI, FF
   launch clock  187.29   clkbuf_leaf_22_u_buffer/_12542_ (gate _20912_)
   capture clock 218.35   clkbuf_leaf_20_u_buffer/_12552_ (gate _20922_)
   clock uncertainty 8.00, library hold time 4.91
   slack -2.18 (VIOLATED), before the 10 ps hold margin

Of the 2,212 hold misses on the tree stage's database of ``route-port-4``,
1,951 ended on an ``SI`` pin.

Two other fixes were tried first and not kept. Delaying the clock gates
whose registers clock early, until every gated group met the mean of the
free registers within half a buffer (75 delay buffers), raised the hold
buffers to 5,518. Ordering the leaves of each chain by the median place of
their registers cut them to 877, but lengthened the chains by 60% and global
route overflowed (95, then 13 after a second version), at the same column
over ``u_admission`` (x = 44.5 um) where the router later leaves its
markers.

Reordering
----------

The tree stage can source ``flow/scripts/scan_reorder.tcl`` once the tree
is built. Each chain keeps its first and last register, so its ports, its
length and its clock domain stay as the scan stage made them. Between
them, the chain visits the leaves of the tree by nearest neighbour from its
first register, and each leaf's registers the same way. Then every run
between two steps across leaves is reversed where that shortens the chain,
which keeps the number of such steps. The stage checks that each chain is
whole and has its length after the stitch, and stops otherwise.

.. code-block:: text

   scan_reorder: 5 chains, steps between clock leaves 5221 before, 1450 after, length 25124 um before, 31736 um after

.. list-table::
   :header-rows: 1

   * - Figure, tree and repair stages
     - route-port-4
     - route-port-5
   * - FF hold before repair, worst / total
     - -24.3 ps / -10,917 ps
     - -24.3 ps / -5,219 ps
   * - hold endpoints repaired
     - 3,775
     - 1,544
   * - hold buffers
     - 4,914
     - 2,156
   * - cells after repair
     - 39,376
     - 36,624
   * - global route usage, overflow
     - 41.56%, 0
     - 42.73%, 0
   * - SS setup before repair at global route
     - -25.5 ps
     - -35.4 ps

Global route
------------

The first global route of the reordered partition had no overflow, at
42.73% usage against 41.56%. The stage's incremental pass after repair did
not end, twice:

* with a setup margin of 40 ps and 20% on slew and capacitance, meant to
  leave room for what detailed routing takes (setup fell from +1.0 ps to
  -42.0 ps in ``route-port-4``, and 401 pins passed the slew limit), it
  was stopped after 40 minutes;
* with the usual margins it was again in ``endIncremental``, running the
  router's extra iterations to remove overflow, after 40 minutes, and was
  stopped.

The reordering is therefore kept as an option of the tree stage
(``scan_leaf_order``), which the partition does not set, and the partition
stays on the chains and the database of ``route-port-4``. A fix would take
the crowding out of the column at x = 44.5 um over ``u_admission``, where
both the overflow and the router's markers gather.

Timing ECO
----------

The ECO's router run can stop with DRT-1231 on a pin whose net kept its
wires, as it did twice on ``route-port-4``. The ECO stage now catches that
error, destroys every signal and clock wire, and routes the whole partition
again on its guides with the detailed route's iteration limit. This path
has not yet run.
