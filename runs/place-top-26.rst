Top placement with a copy of the write words for each channel
===============================================================

Run ``place-top-26`` placed the top (``make place-top THREADS=6``) on the
floorplan of ``place-top-25`` with one more change: each bit of the write
words and addresses is buffered once for each logic channel before the
global placer runs.

Cause
-----

Every bit of ``issue_data`` (1,024 nets) and ``issue_addr`` (72 nets)
drives the slot register of its port in all twelve banks, six in each logic
channel, one bank row every 87.2 um. One net with loads in both channels is
spanned by a Steiner tree that runs up the field and branches to every bank
row, so it crosses the two middle columns on M6 once for every row it
reaches. The place stage then cuts these nets into buffered pieces of at
most 150 um, and each piece crosses again. On ``place-top-25`` the middle
of the second column was crossed by 3,606 signal nets after the place stage
against 2,818 after global placement.

Change
------

The floorplan inserts a ``BUFx4_ASAP7_75t_L`` on every net that matches
``field_split_nets`` (``issue_data*`` and ``issue_addr*``) for the loads of
each channel, two buffers a net, and fails if such a net drives anything
outside the banks or has no load in one channel. After placement all
1,096 west buffers stand in the west channel and 1,070 of the 1,096 east
buffers in the east channel, every one between y = 200 and 500 um, so a
word crosses to the east channel once and runs up each channel inside it.

.. code-block:: text

   floorplan: 1096 write nets split between the channels

Results
-------

.. code-block:: text

   place: cells 225858, cell area 35872.8 um2, macro area 113118.0 um2
   place: core 218319.5 um2, utilization 68.2%
   place: worst setup slack -33.0 ps, total negative slack -346.7 ps

The worst setup path is the reset of the north band's quarter clock group
(``u_clock_gen/rst_gen_n`` into ``u_cg_north/rst_qtr_n``), within the goal
of -44.4 ps. The trial global route (``flow/scripts/top_congestion.tcl``,
three rounds) ends without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1910502        521719           27.31%             0 /  0 /  0
   M3             4897477       2067241           42.21%             0 /  0 /  0
   M4             3742984        739472           19.76%             0 /  0 /  0
   M5             4101547       1465436           35.73%             0 /  0 /  0
   M6             4444715        446749           10.05%             0 /  0 /  0
   M7             5648783        599764           10.62%             0 /  0 /  0
   Total         24746008       5840381           23.60%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-24
     - place-top-25
     - place-top-26
   * - nets across columns 0 to 3, placed
     - 2987, 4987, 4365, 738
     - 2691, 3606, 3427, 694
     - 2588, 2866, 2685, 694
   * - trial overflow
     - 2,960
     - 41
     - 0
   * - M6 demand
     - 745,728
     - 543,224
     - 446,749
   * - west channel, east channel fill
     - 72.2%, 60.5%
     - 59.0%, 38.2%
     - 56.6%, 38.7%
   * - cells
     - 224,533
     - 222,369
     - 225,858
   * - setup at SS, worst / total
     - -20.2 / -156.0 ps
     - -24.9 / -290.4 ps
     - -33.0 / -346.7 ps

The 2,192 channel buffers account for the growth in cells. The run took
24 minutes from floorplan to placement at 5.0 GB, and the trial route
4 minutes 56 seconds at 4.9 GB.

Checks
------

The floorplan's checks of the split were each seen to fail on a scratch
copy of the settings: with ``rd_addr*`` in ``field_split_nets`` it stopped
with ``rd_addr[0] has no loads in the east channel``. After this run the
floorplan also fails when a pattern matches no net, which stopped a copy
with ``no_such_net*`` (``no net matches no_such_net* of
field_split_nets``), while the unchanged settings still split 1,096 nets.

Not done
--------

- The trial routes the placement without the tree, the hold buffers or the
  clock nets. The flow's own global route after repair is in
  ``groute-top-6``.
- The dequeue still sits mostly in the east channel (1,362 um2 there and
  466 um2 in the west channel) and the east zone holds only taps and port
  buffers. It was not moved, since the channel has room, and from the east zone
  the east channel's 768 read bits would cross the last column in place
  of the dequeue's 512 output bits.
