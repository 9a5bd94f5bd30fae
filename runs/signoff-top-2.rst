Sign-off's layout checks on the mended top
==========================================

Run ``signoff-top-2`` is ``signoff run signoff/quillwort_bm.toml -j 5`` on
``route-top-9`` (the mended RTL, routed in two router iterations) with the
partition's files of ``route-port-13``, into a folder of its own, at commit
9c06f43. It left out the function checks that CI runs on the same RTL
(bench and mutants, bench-22), coverage and the gate-level runs, which
take hours on the flat top, and DRC, since the router left 156,962
violations. It is not a whole run and was not recorded.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 148 s
   PASS  placement    4 of 4 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 1780 s
   FAIL  rtl          4 of 6 items passed, 2762 s
           fail registers: 5406 of 54903 registers' next states differ from the RTL: u_apb_bridge.hold_count[0], ...
           fail macros: 30 of 6076 macro inputs differ from the RTL: u_link.u_next_ram.u_macro/raddr_in[0], ...
   FAIL  lvs          6 of 7 items passed, 3339 s
           fail shorts: 3057 shorts: VDD to VSS to _0134_ to _0312_, ...
   PASS  power        5 of 5 items passed, 3764 s
   PASS  grid         7 of 7 items passed, 5172 s
   FAIL  crossings    2 of 4 items passed, 5793 s
           fail unlisted/func: 659 crossings with no [[crossing]] entry: rst_apb_n (asynchronous) to u_apb.u_reset_sync.stage1 (pclk), ...
   FAIL  electrical   5 of 13 items passed, 6135 s
           fail slew/func/SS: 4363 pins over; worst clkbuf_0_clk_thru/A 0.6554 ns (at most 0.32), wire34763/A 0.6019 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 6142 s
   FAIL  slack        32 of 42 items passed, 6158 s
           fail setup/func/SS: -0.22374 ns (at least 0), g_bank[0].u_bank/u_arbiter/select_q[1]$_SDFF_PN0_/QN to g_bank[0].u_bank/u_lower/u_macro/wd_in[90]; 2000 of 119370 endpoints miss
           fail hold/func/FF: -0.15066 ns (at least 0), u_ingress/g_port[7].u_port/issue_bank[4]$_SDFF_PN0_/QN to g_bank[10].u_bank/slot_data[99]$_DFFE_PP_/SI; 7001 of 119366 endpoints miss
   PASS  corners      11 of 11 items passed, 6158 s
   OPEN  size         1 of 2 items passed, 48 s   (the pending row of the top's cell count)

Routing, IR drop, macros, clocks, the SDC audits (sdc, constrained,
exceptions), levels, goals and faults had not finished after 2 h 35 min,
the shift mode's SS audit alone having run for over 40 minutes on one
thread, and the run was stopped there.

Every check that does not depend on a clean route or on timing closure
passes: structure (with the reserved APB bits listed), placement,
equivalence of the synthesized and final netlists, power, the grid and
the corners. The failures fall in four groups.

Routing. LVS finds 3,057 shorts, the router's own, and the slack and
electrical figures are read on parasitics of that layout. The slews over
the limit are mostly on the pass-through clock ``clk_thru`` and on long
wires that repair left for the router.

Timing. Setup at SS misses by up to 223.7 ps on 2,000 endpoints (the bank
write data from the bank arbiter's select), and hold misses at every
corner, by up to 150.7 ps at FF on 7,001 endpoints: this database had the
single hold repair call. groute-top-14 brings FF hold after repair to
-10.8 ps, and is not routed yet.

RTL match. 5,406 of 54,903 registers' next states differ from the RTL or
have no partner. The APB bridge's ``state`` and ``source`` registers are in
the final netlist as one-hot codes (``state[2]``, ``source[3]`` and
``source[4]`` have no RTL partner), because Yosys re-encoded them as state
machines, and every register fed from them is then unpaired. Synthesis
now keeps the state encodings (96315c2), which a standalone run confirmed
on the bridge (``state[1:0]`` and ``source[2:0]`` kept, 345 more cells in
the top). Why the estimator's ``pop_count`` array, the ingress ports'
word aside and the link's ``at_sop`` have no partners was not found in
this run, and the 30 memory inputs that differ (the next table's read
address, the memories' clocks) were not read further. The top's first
sign-off run (signoff-top-1, on the RTL of c7f56df) passed this check.

Crossings. No ``[[crossing]]`` entry was listed for the top, so all 659
crossings in func and 163 in shift were unlisted: the reset synchronizers,
the read and snapshot toggles, the settings and the read address and
answer. Entries for each are now in ``signoff/quillwort_bm.toml``: the four
toggles as synchronizers, both resets, and the settings and the read
address and answer as data qualified by those synchronizers. With them,
``signoff run --only crossings`` alone on the same files, at commit
dd90344, passes:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 824 s
           note: declared related, and left to timing where the SDC times them together: clk_core, clk_half, clk_qtr
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
