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

   RESULTS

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
answer. Entries for each are now in ``signoff/quillwort_bm.toml``
(CROSSINGS).
