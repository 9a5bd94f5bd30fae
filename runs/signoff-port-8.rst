Whole sign-off of the partition on route-port-11
================================================

Run ``signoff-port-8`` is a whole ``signoff run --record`` of
``signoff/qbm_port.toml`` in both modes with ``-j 7``, on the views and GDS
of ``route-port-11`` (the ECO's second round, commit 3b4c5bd with
``ECO_ROUNDS=2``), beside a CI run. It took 1 h 10 min. The verdict is:

.. code-block:: text

   SIGNOFF OPEN qbm_port (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every check but slack passes, and no pending row is left without a miss
under it. The slack row covers the one miss:

.. code-block:: text

   fail setup/func/SS: -0.000318 ns (at least 0), rst_core_n to u_admission/_29348_/ENA; 1 of 15833 endpoints miss, by 0.000318 ns in all

Other figures: hold +7.3 ps; gate-level runs 24 of 24; mutants 93.3% and
95%; static drop 0.28% (VDD) and 0.34% (VSS); power 2.835 mW at SS; DRC
no judged marker (the deck's sample of windows, as before); LVS and
routing clean.

The partition is one clock gating check short of sign-off: ``rst_core_n``
into the enable of a clock gate of ``u_admission``, whose clock arrives
about 120 ps before the registers'.
