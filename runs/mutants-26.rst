Top mutants on the spill cut repair
===================================

Run ``mutants-26`` is ``signoff run signoff/quillwort_bm.toml --only
mutants`` on commit ec9cec8, the repaired RTL with the bench of main before
bench-23's phases, in 2,757 s beside the top's flow.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2757 s
   96.667 % (at least 85), 29 of 30 caught
   95 % (at least 70), 19 of 20 caught
   survivor 24 (all): rtl/qbm_multiplier.sv:38: bit 4 of a constant inverted in 'if (!rst_n) begin'
   survivor 104 (control): rtl/qbm_ingress.sv:369: u_ingress.lane_wanted inverted

Survivor 24 is the one proved equivalent by proofs-1. Survivor 104 makes
an owner keep its lane while another port waits and give it up while none
does; it needs a check of the lanes row in the interface's table (a third
port gets a lane at a cell boundary of an owner that is not backed up),
which is not written yet. The run was not repeated on the bench of
bench-23.
