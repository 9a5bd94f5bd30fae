Coverage of the RTL of c7f56df
==============================

Coverage had not been measured since c7f56df changed the ingress (the link
request's fields a cycle after the pick, and the FIFO head's control fields
in flops). ``signoff run --only coverage -j 3`` was run on both levels with
the RTL of 9144904, unchanged since c7f56df, and the final bench of the
record *Forwarded clocks at power-up and a test for partition mutant 91*,
each with its own output folder. Sign-off builds the testbench with line
coverage, runs the twelve listed runs and counts the lines and branches of
the RTL, each module once however many instances it has. The bar is 90% of
each, at each level. Both runs used three threads, pinned, on a machine
shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Lines
     - Branches
     - Time
   * - ``coverage-port-5``
     - ``qbm_port``
     - 99.57% (231 of 232)
     - 98.89% (89 of 90)
     - 1,144 s
   * - ``coverage-top-4``
     - ``quillwort_bm``
     - 99.85% (1,991 of 1,994)
     - 99.45% (721 of 725)
     - 1,234 s

Both levels are above the bar, so no stimulus was added. The partition
misses one line, as in coverage-port-4:

.. code-block:: text

   rtl/qbm_port_admission.sv:165    case       default: stat_value = '0;

No run drives a statistics address that selects the default.

What the top's runs leave unreached:

.. code-block:: text

   rtl/qbm_delay_estimator.sv:428   cond_then  assign shift_amount = (rate_shift_q > 4'd8) ? 4'd8 : rate_shift_q;
   rtl/qbm_delay_estimator.sv:517   cond_then  assign spill_threshold = (spill_scaled > THR_W'(s4_spill_floor)) ? spill_scaled : THR_W'(s4_spill_floor);
   rtl/qbm_ingress_port.sv:540      elsif      if (packet_dead) begin
   rtl/qbm_port_admission.sv:165    case       default: stat_value = '0;

The lines not reached are ``qbm_ingress_port.sv`` 540 and 541 (the cut of
a cell while a packet that was already cut is still being released) and
``qbm_port_admission.sv`` 165. The three ``link_load`` gaps of
coverage-top-3 in ``qbm_ingress.sv`` no longer appear, since c7f56df
rewrote that logic. The other gaps are those of coverage-top-3:
``CONTROL`` stores no rate shift above 8, and in no visit of any run was
``SPILL_DELAY`` times the rate above the class's ``SPILL_FLOOR``, so every
spill in the bench still comes from a floor. That gap was left open in
coverage-top-3 and stays open here.

Not done
--------

- No run was added for the four gaps above, because the bar is met.
- The bench of these runs is the final one of that record. Its partition
  mutants and gate runs used the bench one step earlier.
