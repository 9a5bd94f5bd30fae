Partition routed with the straps kept clear
===========================================

All 19 markers that the detailed router left in ``route-port-4`` lay within
0.2 um of an M5 strap pair over ``u_admission`` (x = 23.1, 44.7, 55.5 and
109.5 um), and the overflow of ``route-port-5`` filled the global route
column of the strap at x = 44.7 um. Each strap meets every rail through a
stack of vias whose M2 to M4 pads block the pins of the cells beneath and
the horizontal tracks across the strap.

Changes
-------

* The partition's power grid stage puts a placement blockage over every
  strap pair, 0.1 um wider on each side (0.512 um of every 10.8 um, 4.7% of
  the rows), and moves the 104 taps that stood in one to its west side. The
  global placer's density goes from 0.53 to 0.56 to match.
* The scan chains are ordered leaf by leaf after the tree
  (``scan_leaf_order``), which the partition had left off because global
  route's pass after repair did not end in ``route-port-5``.

Both runs started from the same placement. Run ``route-port-6`` ordered the
chains and was routed; ``cts-port-9`` kept the scan stage's order and
stopped at global route.

Tree, repair and global route
-----------------------------

Both runs placed the same 33,314 cells (SS setup +4.5 ps, 50.4% of the
core, 53.0% of the rows left free by the keep-out). The tree, repair and
global route stages ran with 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-port-9 (scan stage's order)
     - route-port-6 (leaf order)
   * - chain steps between clock leaves
     - 5,198
     - 1,488
   * - scan chain length
     - 26,625 um
     - 31,413 um
   * - FF hold after the tree, total
     - -9,009.1 ps
     - -4,899.6 ps
   * - hold buffers, repair and global route
     - 4,477 and 447
     - 2,005 and 207
   * - global route usage, overflow
     - 42.49%, 0
     - 43.16%, 0
   * - SS setup at global route, worst and total
     - -2.0 ps, -2.0 ps
     - -56.2 ps, -150.0 ps
   * - cells, area after global route
     - 40,579, 5,701.5 um2
     - 37,873, 5,506.3 um2

Global route's pass after repair ended in both runs. Its first routing
needed ten extra iterations to remove overflow in both. The worst setup
path of ``route-port-6`` runs from ``u_gearbox/read_pointer[0]`` through
the buffer's word select into ``u_out/word_abort``, with its launch clock
45.6 ps later than its capture clock.

Detailed route
--------------

The detailed router ran ten iterations on 8 threads in 1 h 36 min (peak
14.5 GB), against 1 h 53 min in ``route-port-4``, and left 21 markers from
its seventh iteration on (23 before):

.. code-block:: text

   iterations 0 to 9: 19658, 5843, 5769, 724, 192, 44, 26, 24, 21, 21 markers
   Viol/Layer    M2  M3  V3
   CutSpcTbl      0   0   2
   EOL            1   1   0
   Short          8   3   0
   eolKeepOut     3   3   0

No marker is left at a strap. All 21 lie inside ``u_admission`` at x =
40.6 to 47.3 um and y = 31.2 to 41.1 um, its densest part. After extraction
SS setup is -68.7 ps (total -2,796.5 ps) and FF hold +5.1 ps.

.. image:: ../doc/images/qbm_port_route.png
   :width: 400

Timing ECO
----------

ECO round 1 added 233 cells (repair at SS and FF with the routed
parasitics) and routed 632 changed nets and 402 scan enable nets again. Its
router stopped in its third iteration on a pin of a net it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer/data\[0\]\[1838\]$_DFFE_PP_/D does not have access point
   eco: the router stopped with DRT-1231, 34365 nets routed again on their guides

So the keep-out does not cure DRT-1231. The new cells are legalized against
locked neighbours with no gap, and a flop beside a new cell can lose every
access point of a pin that it had. The stage's fallback, which destroys
every signal and clock wire and routes the partition again on its guides,
ran for the first time here. Its router left 29,062 and 14,345 markers
after its first two iterations, about 25 minutes each beside other jobs,
and was stopped in its third to end the session's runs. So the ECO's
result, the antenna, fill and final stages, the views and a sign-off run on
this route are not known.

A fix not yet run keeps a free site on each side of every new or resized
cell when the ECO legalizes them, so that no routed flop gets a new cell
abutted to it.

Not run or not met
------------------

- 21 router markers inside ``u_admission``.
- SS setup -68.7 ps after routing, before the ECO.
- The ECO, views, GDS and sign-off of this route (see above).
