Whole sign-off of the partition on route-port-4
===============================================

Run ``signoff-port-3`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes, at commit 35a9a65, on the views of
``route-port-4`` made from the router's database without the timing ECO
(the same files as ``signoff-port-2``, which did not finish). It ran with
``-j 3`` beside other jobs and took 2 h 21 min. The verdict is:

.. code-block:: text

   SIGNOFF FAIL qbm_port (not signed off): 20 passed; failed: gatesim, routing, drc; open: lvs, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lock, placement, size, structure, design, grid, crossings, equivalence,
parasitics, corners, power (2.758 mW at SS on the workload), exceptions,
constrained, clocks, sdc, bench, coverage, rtl, ir and mutants passed. The
run wrote the partition's figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - -42.0 ps (221 of 15,833 endpoints in func)
   * - hold slack, FF
     - +3.0 ps
   * - static IR drop
     - VDD 0.255%, VSS 0.347% (limit 0.5%)
   * - lines, branches
     - 99.57%, 98.89% (not ``qbm_port_admission.sv:165``)
   * - mutants caught
     - 93.3% of 30, 90% of 20 in control
   * - router markers
     - 19 read by sign-off

Misses
------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 7 of 11 rule items fail: 11 shorts, 3 ``Lef58EolKeepOut`` on M2, 4
       metal spacing on M3, 1 cut spacing on V3, all over ``u_admission``
       (x = 23 and 44.5 to 45.6 um)
     - the flow's: the markers the detailed router left, with no ECO after
       it
   * - lvs
     - 9 shorts (pending)
     - the same markers
   * - drc
     - 2 ``M4.AUX.3`` at (23.05, 11.62) and (23.15, 11.62) on the 36
       windows drawn
     - the same place as the M4 short there
   * - slack, electrical
     - -42.0 ps; 401 pins over the 320 ps slew limit at SS (pending)
     - no repair after routing
   * - gatesim
     - 0 of 24 items: from the start with every register at one, the
       bench reports ``clk_half_out edges 1 cycles apart`` at cycles 2 and
       3, before the first reset has acted
     - the bench's: it judges the spacing of the forwarded clocks from time
       0, before any reset has acted, where the interface states nothing

The gate-level runs started from zeros were not reached, since every item
stopped at the first failure. The mutant survivors were 7 and 25 of the
partition's draw, both on ``qbm_port_out.sv:80`` (the reset branch of the
word queue), as in ``mutants-7``.
