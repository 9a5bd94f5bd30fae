Top placement with a retimed ingress (experiment)
=================================================

Run ``place-top-17`` placed the top (``make place-top THREADS=6``) on an
ingress retimed so that each long wire between a port and the central units
has a cycle of its own. The RTL stood in a working tree on top of commit
fb90dc4 and was not committed, because it fails two listed bench runs. Its
changes were:

- registered copies of each port's requests and start flags beside the
  arbiter, which works on that one-cycle-older view and masks the banks
  granted to a port in the last three cycles
- a registered copy of the grant beside each port, and a transport register
  for the banks' write enables and port selects
- the dequeue's bank claims shown one cycle early, from the sequencer's next
  state or a new pop-claim register in the link manager, with the first beat
  still within 8 cycles
- a local copy of ``free_empty`` in each port, the spare's first bank in a
  register, and a one-hot select for the spill lanes' word register

Assertions for each new hazard rule fired on deliberately broken copies. At
synthesis the top had 203,908 cells (41,737 flops) and a synthesis-only
clk_core slack of +35.2 ps at SS.

Result
------

.. code-block:: text

   place: cells 254099, cell area 36643.7 um2, macro area 107780.5 um2
   place: worst setup slack -216.3 ps, total negative slack -369207.1 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Worst (ps)
     - Total (ns)
     - Failing endpoints
   * - place-top-16, fb90dc4
     - -277.8
     - -573.0
     - 6,108
   * - place-top-17, retimed ingress
     - -216.3
     - -369.2
     - 4,224

The worst paths moved rather than went away. The spill lanes' credit count
(``lane_halves``) now reaches every port's slot select, word register and
write count in one cycle (up to -186.9 ps over 1,689 endpoints), the
dequeue's early claim reaches the arbiter's early match in one cycle
(-216.3 ps), and the ports' own ``spare_valid`` and ``tail_q`` paths into
the oldest-word search stay at -169 to -181 ps.

Why it was not kept
-------------------

The two wire cycles lengthen each port's credit loop from 6 to 8 cycles. The
back-to-back 1,500-byte phase of ``line_rate`` then lowers ``port5_ready``
at cycle 2,694, ``free_low`` lowers two readies while every allocation reuses
a freed cell, and ``port_gbps`` falls from 135.39 to 131.96. A second late
round in the arbiter won back enough to pass all twelve runs but missed
setup by 209.8 ps at synthesis alone. The lesson for the next attempt is
that the ingress needs fewer and cheaper slots, so that its ports sit nearer
the arbiter, before retiming can close the gap.
