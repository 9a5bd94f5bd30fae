Top detailed route on groute-top-5
==================================

Run ``route-top-4`` is the first detailed route of the top. It takes the
database of ``groute-top-5``, whose global route left an overflow of 80,413
in the bank field, 5 threads, with the partition's views from
``route-port-4``. Detailed routing was started with the overflow, since the aim of
these runs was a routed database, a GDS and a whole sign-off run of the
top, with every miss written down.

Settings
--------

The router stops after its first iteration (``route_end_iteration``). One
iteration of the partition took 14 to 23 minutes at 40,000 cells and 8
threads (``route-port-4``), and the top has 224,704 cells. The antenna stage
then checks the nets and keeps the database with what violates, and skips
the jumper repair when the route was cut short, since the router's rerun
after the jumpers would cost about another hour at the top. Sign-off's
antenna and routing checks judge what is left.

After the route, the final stage (SS and FF), the GDS, the picture of the
routed top (``make image-top`` with ``IMAGE_DB`` set to ``10_antenna.odb``
and ``IMAGE_FILE=doc/images/quillwort_bm_route.png``) and the whole top
sign-off run follow in that order, each started when the one before it
has ended.

Progress
--------

.. code-block:: text

   [INFO DRT-0084]   Complete 97641 groups.
   [INFO DRT-0267] cpu time = 05:50:41, elapsed time = 01:11:27, memory = 1917.88 (MB), peak = 2167.55 (MB)
   [INFO DRT-0182] Complete track assignment.
   [INFO DRT-0267] cpu time = 00:19:18, elapsed time = 00:08:12, memory = 7136.34 (MB), peak = 7439.73 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 5285 violations.
       elapsed time = 00:02:53, memory = 9301.53 (MB).

Pin access took 71 minutes over 97,641 groups of cells, and track
assignment 8. The first iteration started at 20:40 UTC. At 21:13 UTC it had
not passed its 20% mark, at 22 GB and five threads busy in the maze
router, so the router's markers, the antenna count, the final timing, the
GDS and the sign-off verdict of this run are not known here. The first 10%
of the workers left 5,285 violations. Which part of the die the slow
workers cover was not read.

End of the run
--------------

The router's log was last written at 21:05 UTC, with 66 errors of one kind
(its error stream is not buffered, its report stream is), on nets
of the bank macros' pins at x = 255.4 to 259.4 um, the pin edge of one bank
column, from y = 24 to 547 um:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_bank/lower_rdata\[5\] in worker of routeBox ( 255360 23940 ) ( 259350 27930 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clk_sram_2_net in worker of routeBox ( 255360 542640 ) ( 259350 546630 ).

Of the 66, 30 are read data (``lower_rdata``), 18 write data
(``wr_data_sel``), 2 addresses, 4 top inputs and the rest repair nets
inside the banks and one memory clock net. Its threads were still busy in
the maze router at 21:13 UTC, and by 21:14 UTC the router and the chain of
stages after it had ended, with the session that started them, without
writing a database. Whether the errors alone would have stopped the
router is not known. The stages after it did not run. The macros' pins stand on M4 along their
left edges in a channel that global route had already left over capacity,
and these errors are the same cause as the overflow.

Not done or not known
---------------------

- ``9_route.odb``, the final database, the GDS, the picture of the routed
  top and the top's whole sign-off run: none was made.

- The router's markers after its first iteration, and every later figure
  of the run.
- Antenna jumpers: skipped by the stage's rule for a cut-short route.
- Later router iterations, which would clear most of the first
  iteration's markers, were left out for time.
- The overflow of ``groute-top-5`` was not removed first (see the record
  of the global route).
