Whole sign-off of the partition on route-port-13
================================================

Run ``signoff-port-9`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes with ``-j 7``, on the views and GDS
of ``route-port-13`` (the ECO's third round), at commit 2f9a4cc, beside the
top's tree, repair and global route at 8 threads. The bench in it is that
of commit 65ac5d4 (every port's own spill cut checked), through the
mended top RTL. It took 53 min. The verdict is:

.. code-block:: text

   SIGNOFF PASS qbm_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first start of the same run failed slack on its pending row alone,
since nothing failed under it any more ("nothing fails under the pending
row qbm_port:slack: remove the row"). The row was removed (2f9a4cc) and
the run started again from the beginning.

.. code-block:: text

   slack setup/func/SS pass 0.004749 ns (at least 0), rst_core_n to u_admission/_29348_/ENA
   slack hold/func/SS pass 0.021326 ns (at least 0), rx_data[227] to u_rx/in_data[227]$_DFF_P_/D
   coverage lines pass 99.569 % (at least 90), 231 of 232 covered; not rtl/qbm_port_admission.sv:165
   coverage branches pass 98.889 % (at least 90), 89 of 90 covered; not rtl/qbm_port_admission.sv:165 (case)
   ir drop/VDD pass 0.28317 % (at most 0.5), 1.78 mV at clkbuf_2_3__f_clk_half_regs (136.782, 37.26)
   ir drop/VSS pass 0.33905 % (at most 0.5), 2.14 mV at delaybuf_14_clk_half (28.188, 12.69)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-port-8 (route-port-11)
     - signoff-port-9 (route-port-13)
   * - verdict
     - OPEN (slack)
     - PASS
   * - setup slack at SS
     - -0.3 ps
     - +4.7 ps
   * - hold slack
     - +7.3 ps
     - +7.5 ps
   * - cell area
     - 5,479.1 um2
     - 5,481.7 um2
   * - power at SS (workload)
     - 2.835 mW
     - 2.837 mW
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 90%
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The worst setup endpoint is still the enable of the admission unit's clock
gate ``_29348_``, now with 4.7 ps to spare. The mutant survivors are 7, 25
and 93, which the equivalence proofs cover, and 96 (the buffer's byte count
written with no beat, which shows only with the buffer full), which still
needs a better test. The DRC deck ran on 36 of the die's 108 windows, as in
earlier runs, and 11,026 markers in the 11 rules that stock blocks break
are not judged.
