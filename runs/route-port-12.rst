The partition rebuilt on a new machine
======================================

The build folder was empty again at the start of this run's session, so
``make views-port THREADS=8`` rebuilt the partition from its netlist at
commit 86ae853 (two ECO rounds, the default), beside the top's runs and
testbench builds. Every figure equals ``route-port-11``'s:

.. code-block:: text

   place: worst setup slack 4.5 ps, total negative slack 0.0 ps
   eco_2_before: SS setup worst -8.6 ps, total -24.9 ps; hold worst 25.2 ps, total 0.0 ps
   eco_2_repaired: SS setup worst 16.9 ps, total 0.0 ps; hold worst 25.2 ps, total 0.0 ps
   eco: 0 violations left by the router
   final: SS setup worst -0.4 ps, total -0.4 ps; hold worst 20.0 ps, total 0.0 ps
   final: FF setup worst 186.9 ps, total 0.0 ps; hold worst 7.3 ps, total 0.0 ps
   final: cells 35935, cell area 5479.1 um2, core 9761.3 um2, utilization 56.1%

From the empty folder to the views took about 3 h 43 min (synthesis to
global route 14 min, the first route 1 h, the ECO rounds 1 h 9 min and
1 h 4 min, final stage and views 16 min).
Its early views (``make early-views-port``) served the top's runs of
``groute-top-12``. Sign-off was not run on it again, because its layout
equals that of ``signoff-port-8``.

A third ECO round (``ECO_ROUNDS=3``, new, at the second round's 25 ps
margin) then started on it for the -0.4 ps left on one clock gate enable.
Its first start stopped at once, since the settings gave no margin for a
third round.
