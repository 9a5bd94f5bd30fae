Partition through placement
===========================

Run ``place-port-1`` took ``qbm_port`` through the team's floorplan, power
grid, scan and placement stages (``make place-port``, 8 threads). Timing is at
the slow corner with scan flops, 5% derates, the locked uncertainty and ideal
clocks.

.. code-block:: text

   place: cells 47373, cell area 6117.2 um2, macro area 0.0 um2
   place: core 11323.1 um2, utilization 54.0%
   place: worst setup slack -12.0 ps, total negative slack -178.7 ps

   port   domain       flops
   0..1   clk_half      1913, 1915
   2      clk_core       180
   3..4   clk_half      1915, 1915

The worst path is on clk_core, from the gearbox's one-hot read select through
the buffer's tag and data mux into the output word register. The miss of
12 ps is 1.4% of the 889 ps period, so the partition is within 5% of every
period at placement.

The outline had to grow. The synthesized cells take 6,117 um2 against the
planned 4,200, so at the fixed height of 56.16 um (208 rows) the width is
203.58 um, not 130. The partition stack on the top's west edge therefore
widens by about 74 um, and the top's die with it. The top's floorplan is not
placed yet.

``make check-floorplan-port`` passed on this database and failed, as it must,
on the copy damaged by ``tests/cases/port_floorplan_damage.tcl``. signoff's
early run on it passed lock, placement (taps), exceptions, constrained and sdc.

Not run: clock tree, routing and every later stage.
