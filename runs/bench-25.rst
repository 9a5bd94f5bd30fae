The spill lanes shared by three ports and more
==============================================

Run ``bench-25`` is the bench of commit 23dbab8 on the RTL of f5c987f,
built with Verilator at -O0 and run from the project root, beside the RTL
of f53fcba (before) on the same bench. The bench now judges every spill
cut by an even share of the lanes: each ``clk_core`` cycle, each port with
halves waiting gets min(0.25, 0.5 / k) halves, k being the number of such
ports, and a cut packet whose own port never had 2 halves waiting from its
start beat to its end beat fails. ``spill`` adds nine directed cases on
ports 3 to 5, the first three 1,518-byte packets whose start beats come at
one ``clk_half`` edge.

Cause
-----

On f53fcba the first case cut port 3's packet after 1,040 bytes. A trace
of the ports' lane requests and of the partition's buffer level showed three
causes. A lane stood empty for 1 to 4 cycles at every handover, since the
old owner released it with its last word and the new owner saw its grant
two cycles later. An owner kept its lane for its next cell while its bound
was 4 beats or more, so a third port waited two cells. And the bound
counted the source at one half beat every cycle, where a source at line
rate adds at most 0.76, so it reached the cut level of 9 beats with the
partition's buffer at about 5 to 6 beats.

Fix
---

The port now announces a cycle ahead that its next word ends its cell. The
top hands the lane over in that cycle to the waiting port that ranks
highest by words held and bound, if it ranks at least as high as the
owner, and the new owner sends in its grant cycle. The bound adds 49 half
beats in 64 cycles. The spill unit reports a cell's end when its last half
leaves the lane, so ports change lanes sooner. A plain round robin at
every cell end was also tried: it lost 5 packets within the capacity in
the directed cases at every seed. Tie-breaks that favour a cell already
held whole at the top cut one packet of the 1,000-byte case within the
capacity, and were not kept.

.. code-block:: text

   before: ERROR: [2900] even share 1: packet 3.2 (queue 4, 1518 bytes) cut after 1040 bytes on port 3, within the capacity (the share left at most 1.50 halves waiting)
   after:  [3108] spill_share: even share 1: 3 whole, 0 lost beyond the capacity, 0 lost within it

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f53fcba
     - f5c987f
   * - directed cases with a packet lost within the capacity
     - 7 of 9
     - 0 of 9
   * - ``line_rate``, seed 1, 0xD0: cut, of them within the capacity
     - 7 of 297, 3
     - 2 of 297, 0
   * - ``line_rate``, seed 1, 0xFF: cut, of them within the capacity
     - 14 of 190, 2
     - 7 of 190, 0
   * - ``line_rate``, seeds 2 to 5: packets cut within the capacity
     - 11, 5, 5, 9
     - 1, 0, 3, 1
   * - ``portP_ready`` low, any run
     - never
     - never

The 12 listed runs pass on f5c987f, and so do ``spill_stall`` and
``line_rate_long``. Commit d758d9e restructures the lane grant for timing
(pairwise urgency compares, a pick for each lane in parallel, and the
owner's yield registered in the port) and gives the same figures: the
same runs pass, no directed case loses a packet within the capacity, and
``line_rate`` at seeds 1 to 5 cuts 0, 1, 0, 3 and 1 packets within the
capacity. The five packets still cut within the capacity at
seeds 2, 4 and 5 are all of 72 to 88 bytes and are cut after 16 bytes
(even shares of 1.30 to 1.64 halves). Their first word waits for a lane
while the port's on-chip words fill the 12-word buffer behind it, and with
four or five ports waiting a lane comes only after two cells of others.

Not met
-------

- ``spill_share`` fails: in 5 of the 8 cases that have a given figure, the
  bench's even share differs from it (1.50, 1.50, 2.50, 3.17 and 6.50
  halves against 1.83, 1.67, 2.33, 3.00 and 6.20). The given figures do
  not state the phase of the source's beats, and no single phase gives
  more than 4 of the 8. ``spill`` runs the same cases and prints the
  differences without failing.
- The seeds 2 to 5 above are not in the listed runs, which use seed 1.

Checks seen to fail: on f53fcba both ``spill`` and ``line_rate`` fail; a
lane rate of 0.55 halves a cycle makes ``spill_share`` fail its figures,
and rates of 0.7 and 1.0 make ``spill`` fail by judging a cut within the
capacity. A lane rate of 0.3 passes ``spill``, because every loss then
looks beyond the capacity, so only ``spill_share`` catches a rate that is
too low.
