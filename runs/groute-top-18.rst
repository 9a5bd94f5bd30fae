The top's long control and scan paths placed for their ends
============================================================

Runs ``place-top-35`` to ``place-top-37`` and ``groute-top-17`` to
``groute-top-18`` took the top of ``groute-top-16`` (40 um bank channels)
through placement and global route again with four placement changes, in
a build folder of their own, at ``THREADS=3``, beside ``route-top-11``.
Floorplan to global route took about an hour at 3 threads. The last
of them is the committed flow.

Cause
-----

After global route on ``groute-top-16`` setup missed by up to 177.3 ps on
three kinds of path, each a long wire laid badly:

- The scan inputs of the southern partitions entered at the west end of
  the north edge, ran down the west strip and then crossed the partition
  stack, where no buffer can stand, to the partitions' east edges (one
  wire buffer of 334 ps).
- The clock generator sat in the south band, and its reset reached
  ``u_cg_north`` 546 um away. The tree stage moves that group to the
  centre of its registers, but only after the place stage had buffered
  its nets towards the north band, so the wire ran north and back.
- The forwarded clocks' group has its reset flops in the west strip and
  its quarter gate at the south pin. The placer left the gate between two
  of the reset flops near the clock generator, so the path ran out through
  the stack's middle channel, which has no rows, and back.

Fix
---

- The north edge takes the test pins and the partitions' scan pins over
  the stack, from the northern partition to the southern towards the
  spine, and the top's own scan pins over the bank field.
- The clock generator's flops are fixed at the spine's middle, beside the
  spine's group, and its tree tap hangs from the east hub.
- ``u_cg_north`` and ``u_cg_south`` are moved to the centre of their
  registers right after global placement, before the place stage buffers
  their nets.
- The free logic of ``u_cg_fwd`` is drawn to the fixed flops and gates
  that it serves after global placement (14 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-16
     - groute-top-17 (pins, generator, groups)
     - groute-top-18 (and ``u_cg_fwd``'s logic)
   * - setup at SS after placement
     - -88.1 ps, TNS -1,074.0 ps
     - -26.0 ps, TNS -292.1 ps (place-top-36)
     - -27.3 ps, TNS -298.9 ps (place-top-37)
   * - setup at SS, repair check
     - -278.9 ps
     - -84.5 ps
     - -84.5 ps
   * - hold buffers, FF hold after repair
     - 17,965, +4.8 ps
     - 22,840, +3.3 ps
     - 22,850, +3.6 ps
   * - global route overflow, usage
     - 0, 24.17%
     - 0, 24.21%
     - 0, 24.21%
   * - setup at SS after global route
     - -177.3 ps, TNS -2,564.4 ps
     - -119.8 ps (``u_cg_fwd``), TNS -935.6 ps
     - -39.7 ps (``u_ingress``), TNS -883.4 ps
   * - hold at SS after global route
     - -26.3 ps
     - -11.4 ps
     - -10.7 ps

The first trial, ``place-top-35``, put the top's own scan pins at the
west end of the north edge, and the chain of ``scan_in[71]`` then missed
by 117.5 ps at placement; over the bank field they meet.

.. code-block:: text

   scan: u_cg_north moved to (192.6, 277.4) um, the centre of its 3584 registers
   scan: u_cg_south moved to (309.0, 317.6) um, the centre of its 4387 registers
   scan: 14 cells of u_cg_fwd moved to the flops and gates they serve
   groute: default setup worst -39.7 ps, total -883.4 ps; hold worst -10.7 ps, total -53.5 ps
   groute: setup port                  6 endpoints, worst   -38.8 ps
   groute: setup u_ingress            52 endpoints, worst   -39.7 ps
   groute: setup u_link               18 endpoints, worst   -27.8 ps
   Total         27950211       6765525           24.21%             0 /  0 /  0

Setup after global route is now within 5% of the period. The worst paths
are inside the ports of ``u_ingress`` (``front`` and ``fifo`` to
``cut_count`` and ``issue_data``) and on port budgets. The hold repair
takes 4,885 more buffers than on ``groute-top-16``, which was not looked
into. This database was not routed: the machine's memory held one
detailed route at a time, and ``route-top-11`` had it.

.. image:: ../doc/images/quillwort_bm_groute_18.png
   :width: 400

*groute-top-18, drawn by ``make image-top`` with ``IMAGE_DB`` set to
``8_groute.odb``.*
