Shorter partition clock trees
=============================

Run ``cts-port-10`` rebuilt the two trees of ``qbm_port`` with the cts stage
alone (``flow/scripts/cts.tcl``, 2 threads), on a copy of the current
``5_place.odb`` and the settings of commit 9bd4a4d. Each trial below changed
one thing for a cause seen in the tree before it. The latencies are those of
the stage's own report at SS with placement parasitics. A register's arrival
is the midpoint of its early and late arrival, as ``mean_clock_arrival``
counts it, and the late figure is the maximum of ``report_clock_latency``.
Setup and hold are the first report of the repair stage (``report_corners
cts``, with the SDC read again on the built tree), taken on each trial's
``6_cts.odb`` without running repair.

Where the insertion went
------------------------

On the stock tree both clocks reached their registers at a mean of about
345 ps, 65 ps over the 280 ps that the clocking chapter budgets for the
partition's internal tree. ``clk_half`` takes 7 to 10 cells from the pin to
a register. The 4,672 registers behind the gates of ``u_rx`` and
``u_buffer`` go through three ``BUFx12_ASAP7_75t_L`` above their
``ICGx1_ASAP7_75t_R`` and three below it. The tree builder then pads every
shallower branch to that depth. The 560 ungated registers sit behind four
of its delay buffers and a root of fanout 1 (nine buffers in all), and the
gates of ``u_admission`` have as many as five pads above them. ``clk_core``
takes 115 ps through three ``BUFx12`` and follows ``clk_half`` through nine
``BUFx4`` delay buffers (249 ps).

The late clock arrival at a gated register of ``u_rx`` (the capture side of
a hold path, ``-format full_clock_expanded``) shows where the time goes:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2   24.2  105.4   63.5   63.5 ^ clk_half (in)
        2    8.3   23.4   51.5  115.0 ^ clkbuf_0_clk_half/Y (BUFx12_ASAP7_75t_L)
        7   28.8   40.9   44.8  159.8 ^ clkbuf_2_3_0_clk_half/Y (BUFx12_ASAP7_75t_L)
        4    8.7   19.2   45.3  205.1 ^ clkbuf_leaf_21_clk_half/Y (BUFx12_ASAP7_75t_L)
        1    1.7   29.9   32.0  237.1 ^ u_rx/_1565_/GCLK (ICGx1_ASAP7_75t_R)
        4   20.1   32.5   38.7  275.8 ^ clkbuf_0_u_rx/_0785_/Y (BUFx12_ASAP7_75t_L)
       10   29.6   42.3   49.9  325.8 ^ clkbuf_2_3_0_u_rx/_0785_/Y (BUFx12_ASAP7_75t_L)
        8    8.3   18.7   41.5  367.2 ^ clkbuf_leaf_21_u_rx/_0785_/Y (BUFx12_ASAP7_75t_L)

Three things cost most. The pin drives about 100 um of wire to the tree's
roots in the middle of the sinks (63.5 ps, and a slew of 105 ps that costs
the first buffer 20 ps more). Every ``BUFx12`` stage costs 25 to 50 ps. The
builder puts a root buffer under each gate that only feeds two to four
branch buffers. The gate itself (32 ps on a load of 1.7 fF) is not the
problem at its size, but RVT costs it 8 ps over LVT.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, for the cause
   * - base
     - stock stage
   * - pin
     - a root buffer beside each clock pin, for the pin's long wire
   * - cluster-20
     - ``-sink_clustering_size 24 -sink_clustering_max_diameter 20``, since
       the leaf buffers served about 7 registers each
   * - cluster-40
     - the same with a diameter of 40 um
   * - x16f
     - ``BUFx16f_ASAP7_75t_L`` for root and tree, for the slow ``BUFx12``
       stages
   * - icg-lvt
     - every gate moved to ``ICGx1_ASAP7_75t_L`` before the tree is built
   * - gate-drive
     - the root buffer under each gate taken out and the gate sized to
       ``ICGx4_ASAP7_75t_L`` to drive the branch buffers itself

Each trial keeps the changes above it, except that the clustering options
were not kept. With a diameter of 40 um the leaf buffers under a ``u_buffer``
gate fell from 42 to 12, but the builder still made a root, one branch
level and the leaves, so the depth and the mean did not change. The arrivals
in ps at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core mean, registers
     - clk_half mean, registers
     - clk_core, clk_half late max
     - Delay buffers
   * - base
     - 346.3, 342.1 to 349.3
     - 344.8, 327.6 to 375.3
     - 370.7, 401.3
     - 9
   * - pin
     - 334.3, 330.1 to 337.3
     - 336.2, 318.2 to 366.9
     - 358.1, 392.6
     - 8
   * - cluster-20
     - 334.3, 330.2 to 337.3
     - 341.0, 306.0 to 372.2
     - 358.2, 398.6
     - 8
   * - cluster-40
     - 334.3, 330.1 to 337.2
     - 333.1, 295.7 to 364.3
     - 358.0, 390.9
     - 8
   * - x16f
     - 317.9, 314.5 to 320.3
     - 315.7, 278.8 to 346.0
     - 341.4, 375.1
     - 8
   * - icg-lvt
     - 292.8, 289.4 to 295.1
     - 302.6, 262.1 to 330.0
     - 314.8, 357.8
     - 7
   * - gate-drive
     - 292.8, 289.4 to 295.1
     - 288.4, 250.8 to 314.7
     - 314.8, 341.3
     - 7

The slack in ps before repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - SS setup worst, total
     - SS hold worst, total
     - FF hold worst, total
   * - base
     - -173.2, -22,983.7
     - -30.3, -1,131.5
     - -34.4, -4,899.6
   * - pin
     - -168.6, -19,164.9
     - -33.0, -955.5
     - -33.4, -4,594.9
   * - cluster-20
     - -170.6, -15,795.9
     - -41.6, -1,232.1
     - -37.4, -2,655.8
   * - cluster-40
     - -164.8, -24,207.6
     - -45.0, -1,203.0
     - -32.7, -2,280.2
   * - x16f
     - -179.9, -28,589.4
     - -36.1, -1,501.6
     - -40.5, -4,712.8
   * - icg-lvt
     - -127.4, -14,959.1
     - -49.2, -1,281.6
     - -50.8, -5,553.7
   * - gate-drive
     - -130.5, -21,773.4
     - -42.9, -1,506.7
     - -38.4, -2,920.7

FF setup is positive in every trial (+146.4 ps on the base, +168.6 ps on
gate-drive). The worst setup is always at the enable of a ``u_admission`` gate,
which is clocked before the registers it serves. Moving the gates to LVT
took 52 ps off it.

Kept
----

The stage now keeps the pin buffers, the ``BUFx16f`` tree, LVT gates and
the gates that drive their own branches (gate-drive). Both means came down
by 53 to 56 ps and stay within the 10 ps tolerance of each other, and the
delay buffers on ``clk_core`` went from 9 to 7:

.. code-block:: text

   cts: 145 clock gates drive their first branches
   cts: clk_half mean arrival +170.1 ps from clk_core's
   cts: 7 delay buffers on clk_core, clk_half mean arrival -4.8 ps from clk_core's
   cts: clk_core mean arrival 292.8 ps, registers 289.4 to 295.1 ps
   cts: clk_half mean arrival 288.4 ps, registers 250.8 to 314.7 ps

The stage as it now stands (comments edited after gate-drive) was run once
more and wrote the same report and the same slack.

The two means stand 4.4 ps apart (1.5 ps on the base). The spread inside
``clk_half`` grew from 47.7 to 63.9 ps between registers, and from 97.8 to
111.7 ps between the earliest early and the latest late arrival, because
the pads above the gates of ``u_admission`` and the ungated registers were
sized for the deeper branches that the gates no longer have.

Against the base, SS setup is better (-130.5 against -173.2 ps), and FF
hold is 4 ps worse at its worst but 40% smaller in total. SS hold is 12.6
ps worse at its worst and 375 ps worse in total. Hold is repaired in the
next stage, which this run did not reach.

What is still over
------------------

The 280 ps budget is not met. The means are 8 to 13 ps over it, and
``clk_half`` reaches its latest register at 314.7 ps (341.3 ps late). On a
``u_buffer`` register the path is now the pin buffer (27 ps), the wire to
the old root and that root (66 ps, 28 of it wire), two buffers to the
gate (80 ps), the ``ICGx4`` (37 ps) and two buffers below it (90 ps). The
latest registers are the ungated ones and those of ``u_admission``, which
still carry the pads that the builder sized for the deeper branches before
the root under each gate came out. A trial that took those pads out one
level at a time, while the registers below stayed later than the unpadded
ones, lowered the late maximum from 349.8 to 337.8 ps. It ran on the saved
database of x16f with the roots under the gates taken out, and it is not in
the stage.

Reaching 280 ps needs one cell fewer on the deepest branch as well as
balanced pads, for example gates that drive their leaf buffers directly, or
clock pins nearer the middle of the outline than the east edge, which would
save most of the 28 ps of trunk wire.

Not checked
-----------

Only the cts stage ran. Repair, routing, the ECO and sign-off were not run
on the new trees, so hold buffer counts, routed latency and the slew and
static drop checks of sign-off are open, as are the FF latencies and the
router's behaviour around the larger gates (``ICGx4`` is 0.16 um wider than
``ICGx1``). The level counts and stage delays come from a walk of each tree
on its ``6_cts.odb`` with a script that is not in the repository.
