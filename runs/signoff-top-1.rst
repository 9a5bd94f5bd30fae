First whole sign-off run of the top
===================================

Run ``signoff-top-1`` is ``signoff run signoff/quillwort_bm.toml -j 6
--record`` in both modes on the final database, netlist and GDS of
``route-top-8``, started at 15:20 from the checkout at commit 9350ff4. The
partition's files under ``build/qbm_port`` (abstract, GDS, Liberty) and the
partition's whole run under ``build/signoff/qbm_port`` were those of
``route-port-8`` and ``signoff-port-5``, whose GDS the top's GDS holds. It
ran beside the partition's whole run, the top's flow and the flat timing.

Checks as they finished
-----------------------

At 18:05, after 2 h 45 min, these checks had finished; drc, power, ir,
lvs, routing and the rest were still running:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 88 s
           fail cells: 1.5832e+05 cells (at most 57000), buffers and ties aside; 38000 planned
   FAIL  structure    5 of 6 items passed, 278 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[16], ...
   PASS  bench        17 of 17 items passed, 1369 s
   PASS  coverage     3 of 3 items passed, 4039 s
   PASS  equiv        6 of 6 items passed, 4984 s
   PASS  gatesim      24 of 24 items passed, 5265 s
   PASS  mutants      2 of 2 items passed, 5607 s
   PASS  rtl          6 of 6 items passed, 8739 s
   FAIL  electrical   1 of 13 items passed, 9342 s
           fail slew/func/SS: 4416 pins over; worst clkbuf_0_clk_thru/A 1.178 ns (at most 0.32), issue_data_665__east_buffer3552/A 0.9288 ns
           fail capacitance/func/SS: 9 pins over; worst u_ingress/g_port[5].u_port/_10041_/Y 55.69 fF (at most 46.08)
   PASS  parasitics   3 of 3 items passed, 9350 s
   FAIL  slack        32 of 42 items passed, 9373 s
           fail setup/func/SS: -0.26739 ns, g_bank[10].u_bank/u_arbiter/select_q[2] to g_bank[10].u_bank/u_lower/u_macro/wd_in[88]; 1731 of 113536 endpoints miss
           fail output_setup/func/SS: -0.10925 ns, u_dequeue/deq_data[493] to deq_data[493]; 130 of 2042 endpoints miss
           fail hold/func/SS: -0.18245 ns, u_ingress/g_port[4].u_port/issue_bank[5] to .../issue_addr[0]/SI; 996 of 113531 endpoints miss
           fail hold/func/FF: -0.12652 ns, the same path; 1834 of 113531 endpoints miss
   PASS  corners      11 of 11 items passed, 9373 s
   PASS  grid         7 of 7 items passed, 9845 s

Structure failed on the reserved write-data bits 31 to 16 of the APB port,
which no register reads (interface, Registers); they are listed under
``[[allow]]`` since 20a4dc3, after this run started. The function checks
(bench, coverage, mutants, gate-level runs, equivalence and the RTL match)
pass on the top's final netlist with the partitions as RTL. Timing and
electrical fail as ``route-top-8``'s own final stage and ``flat-1`` said
they would, on a layout with one router iteration: 4,416 slew pins at SS,
the worst the ``clk_thru`` root buffer's input at 1.178 ns.

At 19:13, after 3 h 53 min, no further check had finished: the DRC deck
was still working through the GDS's windows, and the SS timing audit, the
power and the LVS trace were running. The run ends with the session, so
the top has no verdict and no figures in runs/signoff.csv; drc, lvs,
routing, placement, macros, power, ir, clocks, sdc, constrained,
exceptions, crossings, levels, goals and record were not read. The levels
check could not have passed: the partition's whole run under
``build/signoff/qbm_port`` says OPEN.
