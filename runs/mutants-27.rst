Top mutants with the lane handover rounds
=========================================

Run ``mutants-27`` is ``signoff run signoff/quillwort_bm.toml --only
mutants -j 10`` at commit a50c4db, on the current RTL with the bench of
bench-24. It took 3,037 s, most of it one compile of the mutated bench.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3037 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   104,control,caught,test=spill,rtl/qbm_ingress.sv:369: u_ingress.lane_wanted inverted

.. list-table::
   :header-rows: 1

   * - Figure
     - mutants-26 (bench before bench-24)
     - mutants-27
   * - all
     - 29 of 30
     - 29 of 30
   * - control
     - 19 of 20 (104 survived)
     - 20 of 20

The one survivor is 24, a reset constant of the spill multiplier, which
proofs-1 proved equivalent.
