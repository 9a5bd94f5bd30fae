The top with the spill cut repair to global route
================================================

Run ``groute-top-15`` took the top from synthesis to global route at
commit ec9cec8 (the spill cut rule that bounds the port's buffer, and the
state encodings kept in synthesis), on the partition's final views of
``route-port-13``, with ``make groute-top THREADS=8`` in main's build
folder. Synthesis to global route took 1 h 31 min, beside the bench and a
mutant run.

.. code-block:: text

   place: cells 239976, cell area 38191.6 um2, macro area 113118.0 um2
   place: worst setup slack -48.2 ps, total negative slack -4244.4 ps
   cts: 505 delay buffers added
   repair_hold: round 1 added 15634 buffers, hold worst -145.0 ps
   repair_hold: round 2 added 8012 buffers, hold worst -117.6 ps
   repair_hold: round 3 added 2095 buffers, hold worst -73.0 ps
   repair_hold: round 4 added 156 buffers, hold worst 10.0 ps
   repair: default setup worst -240.2 ps, total -11826.3 ps; hold worst -21.0 ps, total -89.7 ps
   groute: default setup worst -140.3 ps, total -2476.4 ps; hold worst -169.9 ps, total -2985.1 ps
   Total         25064297       7644529           30.50%             7 / 15 / 2547

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-top-14 (RTL of 2f9a4cc, tree of groute-top-13)
     - groute-top-15 (RTL of ec9cec8, all stages anew)
   * - hold at FF after repair
     - -10.8 ps
     - +5.5 ps
   * - hold buffers (instances)
     - 27,006
     - 25,897
   * - setup at SS before routing (repair check)
     - -152.2 ps
     - -240.2 ps (``u_cg_north`` clock gate enable -181.7 ps)
   * - global route overflow, usage
     - 0, 28.84%
     - 2,547 after 10 rounds, 30.50%
   * - setup at SS after global route
     - -115.1 ps
     - -140.3 ps (``u_estimator``)
   * - hold at SS after global route
     - -18.0 ps
     - -169.9 ps

The hold repair now ends met at FF, but with the global route's
parasitics the SS hold worst is -169.9 ps on scan inputs inside
``u_estimator`` (``pop_count`` shift path, 619.6 ps against 769.7 ps of
clock), so the estimator's clock skew grows once its tree is routed. The
overflow report names 132 gcells at x = 0 to 10 um, in the 6 um pin strip
west of the partitions and at their edge, on ``u_estimator`` nets and its
clock nets, so the placer put estimator cells in that strip. Neither was solved here. The same database went on to
detailed routing as ``route-top-10``.
