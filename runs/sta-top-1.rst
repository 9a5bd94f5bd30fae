Timing of the top's synthesized netlist
=======================================

Run ``sta-top-1`` read the top's netlist from ``synth-top-1`` (commit
b9a23d9, before the clock gates of synthesis) with its SDC in the ``func``
mode, ideal clocks and no wires, and listed the worst endpoints of each
clock group. A path that fails here, with no wire at all, fails at any
floorplan, so these paths were taken to the RTL first.

.. code-block:: text

   spill_lane_valid[0] (output)         1506.00 2914.87 -1408.87 (VIOLATED)
   spill_valid (output)                 1506.00 2800.31 -1294.31 (VIOLATED)
   u_ingress/g_port[7].u_port/abort_count[31]$_SDFF_PN0_/D   844.82 1449.78 -604.97 (VIOLATED)
   port0_ready (output)                  928.00 1018.25  -90.25 (VIOLATED)
   u_ingress/lane_data[127]$_DFFE_PP_/D  845.70 1015.45 -169.75 (VIOLATED)
   g_bank[3].u_bank/wdata_q[126]$_DFF_P_/D                   848    931    -83 (VIOLATED)

Causes and fixes
----------------

``spill_valid``, ``spill_lane_valid`` and every ``portN_ready`` were gated
with the clock group's reset register, a ``clk_core`` flop that rose one
``clk_core`` cycle before the release edge. Timed from the last ``clk_core``
edge before the capturing ``clk_half`` or ``clk_qtr`` edge, the pin had 889 ps
less its output delay, which no wire can meet. The gating now uses a second
register (``rst_out_q`` in each clock group) that rises on the release edge
itself, which is a ``clk_qtr`` edge. An assertion in the clock group checks
that, and the constraints time the paths over a whole ``clk_half`` or
``clk_qtr`` cycle with that reason.

The abort counter of each ingress port added ``head_abort``, which depends on
the link grant across all eight ports, into a 32-bit adder in the same
cycle. The events are now registered first.

A bank grant selected its word through the search for the oldest slot of
that bank (about 450 ps), a 12-to-1 mux of 128 bits, the 8-to-1 mux of the
bank and the bank's input register: 931 ps against 864 ps before any wire
between the spine and the bank field. The port now finds the oldest slot of
each bank a cycle ahead, registered, so the grant selects its word through
one AND-OR. An assertion checks the registered selection against the direct
search every cycle. The bank's write select is one-hot.

These fixes are in commit 25b2171. The top has not been placed with them yet.
