Flat timing of the mended top
=============================

Run ``flat-2`` is ``make flat-timing THREADS=8`` at commit 000cd44 on the
final netlist and parasitics of ``route-top-9`` with those of
``route-port-13`` in each of the eight partitions. It fails both corners,
as ``flat-1`` did on ``route-top-8``.

.. code-block:: text

   insertion delay at the register clock pins (late, rising), SS
     clk_core  116644 pins (62752 in partitions), mean  656.2 ps, max  871.9 ps at u_spill/spill_data[47]$_DFFE_PP_/CLK, limit 715: FAIL
     clk_half   61394 pins (61312 in partitions), mean  626.3 ps, max  692.2 ps at u_port4/u_admission/drop_packets[20][15]$_SDFFCE_PN0P_/CLK, limit 715: pass
     clk_qtr     3372 pins (0 in partitions), mean  705.6 ps, max  871.9 ps at u_spill/spill_data[47]$_DFFE_PP_/CLK, limit 715: FAIL
   skew, SS
     clk_core to clk_qtr    3558 paths, worst skew  +303.8 ps (u_spill/read_half[1]$_SDFFE_PN0P_/CLK to u_spill/spill_data[47]$_DFFE_PP_/CLK), limit 100: FAIL
   forwarded clocks, SS
     clk_half_out  pin  662.5 ps,  2168 registers at  633.4 ps, offset  -29.1 ps, limit 30: pass
     clk_qtr_out   pin  764.4 ps,  1071 registers at  757.3 ps, offset   -7.2 ps, limit 30: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-1 (route-top-8)
     - flat-2 (route-top-9)
   * - insertion at SS, clk_core, clk_half, clk_qtr
     - 888.6, 781.5, 814.2 ps
     - 871.9, 692.2, 871.9 ps
   * - worst related skew at SS
     - 281.5 ps
     - 303.8 ps
   * - setup at SS, clk_core
     - -267.4 ps
     - -223.7 ps (2,074 endpoints)
   * - hold at FF, clk_core
     - -126.5 ps
     - -150.7 ps (6,067 endpoints)
   * - clk_half_out offset
     - 57.3 ps
     - -29.1 ps at SS, +37.3 ps at FF

The latest registers at both SS and FF are the spill unit's, in the south
band's groups that the balance step already expected late
(groute-top-13). clk_half now meets the 715 ps limit, and
``clk_half_out`` its 30 ps at SS but not at FF. Hold was read on the
database with the single hold repair call, before the flow repeated it.
