Coverage of the RTL
===================

``signoff run --only coverage`` was run on both levels with the RTL of
commit f1b936c. Sign-off builds the testbench with line coverage, runs every
run that the level's design file lists and counts lines and branches of the
RTL, each module once however many instances it has. The bar is 90% of each.

The first partition run (``coverage-port-1``) listed only the workload run
in designs/qbm_port.json, so the partition's spill, drop and truncation
branches were never reached in ``u_port0``. The partition's design file now
lists the same twelve runs as the top's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Runs of the bench
     - Lines
     - Branches
   * - ``coverage-top-1``
     - ``quillwort_bm``
     - 12
     - 99.85% (1,935 of 1,938)
     - 99.02% (709 of 716)
   * - ``coverage-port-1``
     - ``qbm_port``
     - 1 (workload)
     - 90.09% (209 of 232)
     - 86.67% (78 of 90), fails
   * - ``coverage-port-2``
     - ``qbm_port``
     - 12
     - 99.57% (231 of 232)
     - 98.89% (89 of 90)

What the top's runs leave unreached:

.. code-block:: text

   rtl/qbm_delay_estimator.sv:333  cond_then  shift_amount = (rate_shift_q > 4'd8) ? 4'd8 : rate_shift_q;
   rtl/qbm_ingress.sv:215          cond_else  link_gnt = link_load ? pick_port(...) : '0;
   rtl/qbm_ingress.sv:222          else       end else if (link_load) begin
   rtl/qbm_ingress.sv:231          else       if (link_load) begin
   rtl/qbm_ingress_port.sv:404     elsif      end else if (packet_dead) begin
   rtl/qbm_ingress_port.sv:639     cond_then  map_q <= new_cell ? next_entry(tail_q) : tail_q;
   rtl/qbm_port_admission.sv:165   case       default: stat_value = '0;

No run writes a rate shift above 8, the link manager never refuses a
request, and no cell is cut while a packet that was already cut is still
being released. The admission statistics default is unreachable with the
counters that the bench reads. Coverage is not yet run in CI; it joins it at
RTL freeze.
