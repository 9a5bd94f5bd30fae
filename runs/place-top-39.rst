The top's placement with the shared spill lanes
===============================================

Runs ``place-top-38`` and ``place-top-39`` take the top from synthesis
through placement on the committed flow at 3 threads, the first on the RTL
of f5c987f and the second on d758d9e. Both read the partition's abstract
from its own placement.

``place-top-38`` ended at -409.8 ps setup at SS with ideal clocks, where
``place-top-37`` had -27.3 ps. Every endpoint below -340 ps was in the
spill lane grant or fed from it:

.. code-block:: text

   Startpoint: u_ingress/g_port[0].u_port/lane_urgency[3]$_SDFF_PN0_
   Endpoint: u_ingress/lane_grant[7]$_SDFF_PN0_
   ...
        -409.82   slack (VIOLATED)

   -409.8    8 u_ingress/lane_grant[]
   -391.2   16 u_ingress/lane_owner[]
   -340.8    4 u_ingress/lane_room[]
   -339.6    8 u_ingress/g_port[].u_port/own_valid

The path ran 34 cells from a port's urgency register through the maximum
over the askers, which synthesis had built as a chain of eight
compare-and-select steps, then the yield, the lane choice, the match with
the maximum and the round robin. The owners' keep decision hung on the same
yield and crossed the spine twice. The placer's repair then left other
paths too, among them the link's ``stat_count`` at -238.7 ps.

Commit d758d9e ranks the askers with pairwise compares, picks for both
lanes side by side and selects at the end, and registers the yield in the
port. The bench figures did not change (runs/bench-25.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-37
     - place-top-38
     - place-top-39
   * - worst setup slack at SS, ps
     - -27.3
     - -409.8
     - -18.2
   * - total negative slack, ps
     - -298.9
     - -120,895.2
     - -146.7
   * - placed cells
     - 238,687
     - 239,027
     - 239,575
   * - utilization
     - not recorded
     - 63.9%
     - 63.9%

The worst path of ``place-top-39`` is a port's FIFO read into its issue
register (``fifo_rd`` to ``issue_data``), as before the change.
