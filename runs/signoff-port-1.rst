First whole sign-off of the partition
=====================================

Run ``signoff-port-1`` is the first whole ``signoff run`` of
``signoff/qbm_port.toml``, in both modes (func and shift), on the views of
``route-port-1``: the router's database with 2,003 markers left, its
netlist, GDS and timing views. It ran with ``-j 4`` and took 49 minutes.
The verdict is:

.. code-block:: text

   SIGNOFF FAIL qbm_port (not signed off): 19 passed; failed: gatesim, routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Lock, placement, size, structure, design, grid, equivalence, crossings,
parasitics, corners, power (2.909 mW), bench, coverage, exceptions,
constrained, clocks, sdc, rtl and mutants passed.

Failed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 22 of 26 rule items fail, the router's 2,003 markers (306
       ``Lef58EolKeepOut`` on M2, 262 on M4, 180 on M3 and so on)
     - the flow's: the detailed route was stopped after four iterations
   * - lvs
     - 136 shorts (clk_half to ``u_buffer/_11834_``, VDD to VSS and others)
     - the flow's, the same markers
   * - drc
     - 112 markers in 6 rules on the 36 windows drawn: M4.AUX.3 36, M4.S.1
       36, M4.S.2 22, V4.S.1-2-3 9, M5.S.2 6, V3.S.2 3, 91 of them at x = 20
       to 70 um
     - the flow's, the same markers over ``u_admission``
   * - slack
     - setup/func/SS -38.5 ps, ``rst_core_n`` to ``u_admission/_29346_/ENA``,
       72 of 15,833 endpoints, -726 ps in all
     - the flow's: no repair after routing
   * - electrical
     - slew at SS 147 pins over 320 ps (worst 434 ps on the ``SE`` pins
       of ``u_buffer/data``), at TT 17, at FF 4 (``u_rx/in_data[215]/D``
       375 ps), in both modes
     - the flow's: no repair after routing
   * - ir
     - VDD 0.81% (5.08 mV), VSS 0.60% (3.75 mV), limit 0.5%, both at
       ``clk_core_delay_61151`` (162.675, 40.5 um)
     - the flow's: the eight clk_core delay buffers and the root of that
       tree stand there, 1 um from the M5 strap at x = 163.5 um; the grid
       was not analysed further
   * - gatesim
     - 0 of 24 items: every run on the synthesized and on the final netlist
       stops at time 0 on ``qbm_bank.sv:90`` in ``qbm_tb.dut.g_bank[0].u_bank``
     - the design's: the assertion in the top's bank is checked while its
       synchronized reset still holds the random start value, before reset
       has acted
   * - record
     - ``runs/signoff.csv`` has no row for ``qbm_port``
     - the flow's: no run was made with ``--record`` yet

Hold passed at every corner and mode, at +1.2 ps at FF (the scan path into
``u_admission/drop_packets[24][29]``), the same figure that the flow's final
stage gave with both corners in one session.

Ten mutants survive (7, 12, 22 and 25 of all, 91, 93, 94, 96, 97 and 109 of
control), and the check passes.

Not judged by this run: flat timing with the top, and the partition's
Liberty views against its layout.
