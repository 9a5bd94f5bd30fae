Coverage of the RTL on the bench of bench-13
============================================

Coverage had not been measured since the ingress was rebuilt in 797c2c6.
``signoff run --only coverage -j 3`` was run on both levels with the RTL of
35a9a65 and the bench of bench-13 (record *Tests for top mutants 106 and
109*), each with its own output folder. Sign-off builds the testbench with
line coverage, runs the twelve listed runs and counts the lines and branches
of the RTL, each module once however many instances it has. The bar is 90%
of each, at each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Lines
     - Branches
     - Time
   * - ``coverage-top-3``
     - ``quillwort_bm``
     - 99.85% (1,943 of 1,946)
     - 99.03% (711 of 718)
     - 938 s
   * - ``coverage-port-4``
     - ``qbm_port``
     - 99.57% (231 of 232)
     - 98.89% (89 of 90)
     - 1,048 s

Both levels are above the bar, so no stimulus was added. What the top's runs
leave unreached:

.. code-block:: text

   rtl/qbm_delay_estimator.sv:428   cond_then  assign shift_amount = (rate_shift_q > 4'd8) ? 4'd8 : rate_shift_q;
   rtl/qbm_delay_estimator.sv:517   cond_then  assign spill_threshold = (spill_scaled > THR_W'(s4_spill_floor)) ? spill_scaled : THR_W'(s4_spill_floor);
   rtl/qbm_ingress.sv:242           cond_else  assign link_pick = link_load ? pick_port(offer_seen & ~link_passed, link_pointer) : '0;
   rtl/qbm_ingress.sv:255           else       if (link_load) begin
   rtl/qbm_ingress.sv:300           else       if (link_load) begin
   rtl/qbm_ingress_port.sv:473      elsif      if (packet_dead) begin
   rtl/qbm_port_admission.sv:165    case       default: stat_value = '0;

``CONTROL`` stores no rate shift above 8, the link manager never refuses a
request, and no cell is cut while a packet that was already cut is still
being released. No run drives a statistics address that selects the
default, and the partition misses that line alone. Apart from line 517,
these are the gaps that the record *Coverage of the RTL* lists for
coverage-top-1, at their new line numbers. Line 517 was reached in coverage-top-1, and whether a change of the
bench or of the RTL since then moved it was not looked into. The list of
coverage-top-2 was not recorded.

One gap matters more than the rest. Line 517 shows that in no visit of any
run was ``SPILL_DELAY`` times the rate above the class's ``SPILL_FLOOR``, so
every spill in the bench comes from a floor. The drop threshold's product is
reached (in ``protocol``). A run in which a queue spills because its
``SPILL_DELAY`` and drain rate put the threshold above ``SPILL_FLOOR`` would
close the gap. It was not added, because the bar is met, and it stays open.
