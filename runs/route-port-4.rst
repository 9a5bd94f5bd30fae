Partition routed to GDS on the wider outline
============================================

Run ``route-port-4`` took the partition from placement to the router's
database on the 175.50 x 56.16 um outline with ``make views-port
THREADS=8`` on commit 4440c16, the first run of the stages after the tree
with the padding of 7992f7f. The tree, repair and global route figures
repeat those of ``route-port-2``:

.. code-block:: text

   cts: SS setup worst -223.6 ps, total -38177.0 ps; hold worst -28.0 ps, total -3030.8 ps
   cts: FF setup worst 134.8 ps, total 0.0 ps; hold worst -24.3 ps, total -10917.2 ps
   repair: SS setup worst 3.3 ps, total 0.0 ps; hold worst 9.2 ps, total 0.0 ps
   [INFO RSZ-0032] Inserted 4914 hold buffers.
   groute: SS setup worst 1.0 ps, total 0.0 ps; hold worst 10.5 ps, total 0.0 ps
   Total          1318997        548152           41.56%             0 /  0 /  0

Detailed route
--------------

The detailed router ran all ten iterations in 1 h 53 min with a peak of
15.6 GB, and left 23 markers (13 shorts, 6 metal spacing, 3 end-of-line
keep-out and 1 cut spacing), nearly all over ``u_admission`` and beside the
``clk_half`` delay buffers:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 9
   * - Markers
     - 19,406
     - 5,915
     - 4,971
     - 617
     - 281
     - 90
     - 23

After extraction the router's database read SS setup -42.0 ps (total
-2,438.4 ps) and FF hold +3.0 ps:

.. code-block:: text

   eco_1_before: SS setup worst -42.0 ps, total -2438.4 ps; hold worst 14.9 ps, total 0.0 ps
   eco_1_before: FF setup worst 121.6 ps, total 0.0 ps; hold worst 3.0 ps, total 0.0 ps

Timing ECO
----------

Round 1 of the ECO added 332 cells (253 of them hold buffers) and moved 91,
and its router run stopped in its second iteration, 35 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer/data\[0\]\[1577\]$_DFFE_PP_/SI does not have access point

The scan input belonged to a net that had not been touched, beside a new
hold buffer. A second try routed again the signal nets of every cell within
one row and 1 um of a new or moved cell as well (4,105 cells, 7,731 nets).
Its router passed two iterations (34,796 and 5,382 markers) and stopped in
the third, 70 minutes in, on another untouched pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer/abort\[6\]$_DFFE_PP_/D does not have access point

That change was not kept. The ECO stage therefore stops on the routed
partition, so ``make views-port`` does not run through, and the partition's
setup at SS stays 42.0 ps short after routing.

The views, GDS and sign-off run of ``signoff-port-2`` were therefore made
from the router's database without the ECO: the antenna, fill and final
stages and the three timing views were run one at a time in their order on a copy
of ``9_route.odb`` taken as the ECO's output, with the stages' own scripts.

.. code-block:: text

   antenna: 0 nets violate
   final: SS setup worst -42.0 ps, total -2438.4 ps; hold worst 14.9 ps, total 0.0 ps
   final: FF setup worst 121.6 ps, total 0.0 ps; hold worst 3.0 ps, total 0.0 ps
   final: cells 39994, cell area 5712.4 um2, core 9761.3 um2, utilization 58.5%

The routed utilization is 58.5% against the 58% that sizes the outline.
The 4,914 hold buffers of the repair stage (12% of the cells) are still
there; they come from the chains' steps between the flops of different
clock gates (see ``route-port-2``).

Sign-off run
------------

Run ``signoff-port-2`` is the whole ``signoff run signoff/qbm_port.toml -j 4
--record`` on those views, in both modes. The checks that had ended when
this record was written:

.. code-block:: text

   PASS  placement, size, structure, design, crossings, grid, equiv, power, parasitics, corners
   FAIL  lvs          6 of 7 items passed
         fail shorts: 9 shorts: VSS to u_admission/_00323_ to u_admission/_02612_, ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 401 pins over; worst u_rx/in_data[230]$_DFF_P_/D 0.5105 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.042047 ns (at least 0), u_gearbox/data_select[15]$_SDFFE_PN0P_/QN to u_out/word_data[57]$_DFF_P_/D

Sign-off's setup slack equals the flow's own figure after extraction
(-42.0 ps), and hold passes at every corner. The shorts are the router's
markers, and the slew and setup misses are what the stopped ECO would have
repaired. Each is listed in signoff/pending. The machine was shared with
four other heavy runs, so grid alone took 74 minutes. The drc, routing,
ir, gatesim, bench, coverage, mutants and record checks were still running
when the session's runs were ended, so they have no result here and no row
was written to runs/signoff.csv.
