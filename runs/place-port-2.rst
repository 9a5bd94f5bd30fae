Partition placement with clock gates
====================================

Run ``place-port-2`` took the gated netlist of ``synth-port-2`` through the
floorplan, power grid, scan and placement stages (``make place-port``, 6
threads, 65 s). Timing is at SS with scan flops, 5% derates and ideal clocks,
as in ``place-port-1``.

.. code-block:: text

   floorplan: outline 163.62 x 56.16 um, 206 rows at 58% (planned width 130.00 um, +33.62 um)
   scan: 7844 flops swapped, 0 kept out
   scan: 145 clock gates from synthesis joined to scan_en, 0 others left as wired
   place: cells 33183, cell area 4909.3 um2, macro area 0.0 um2
   place: core 9100.5 um2, utilization 53.9%
   place: worst setup slack 1.0 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-port-1``
     - ``place-port-2``
   * - cells after placement
     - 47,373
     - 33,183
   * - cell area (um2)
     - 6,117.2
     - 4,909.3
   * - outline (um)
     - 203.58 x 56.16
     - 163.62 x 56.16
   * - utilization
     - 54.0%
     - 53.9%
   * - worst setup slack, SS (ps)
     - -12.0
     - +1.0
   * - total negative slack, SS (ps)
     - -178.7
     - 0.0

The outline is 40 um narrower, still 33.62 um wider than the planned 130 um.
The worst paths at placement run from ``scan_en`` to the scan enables of the
buffer's flops, which the flow times in func with ``scan_en`` free. The
worst register path is the gearbox's read pointer through the buffer's head
mux into ``u_out/word_eop`` on ``clk_core`` (+5.4 ps).

``make check-place-port`` passed. ``make check-place-port-bad-sdc`` runs the
same checks on ``tests/cases/qbm_port_unmatched.sdc``, which adds an output
delay on ``adm_total*``, a port that the partition lacks. The checks failed
on it as they must:

.. code-block:: text

   [WARNING STA-0366] port 'adm_total*' not found.
   check-place-port: a constraint matches nothing
   check-place-port-bad-sdc: the checks failed on the unmatched constraint as they must

``make check-floorplan-port`` passed on this database (five chains of 1,916
and 180 flops, all 7,844 scan flops chained), and ``make
check-floorplan-damaged`` failed on the damaged copy as it must.
