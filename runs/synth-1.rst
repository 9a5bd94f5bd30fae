First synthesis of both levels
==============================

Runs ``synth-port-1`` and ``synth-top-1`` synthesized each level with
OpenROAD-flow-scripts at the slow corner (``make synth-port``, ``make
synth-top``), at ``NUM_BANKS`` = 12 and ``PORT_FIFO_WORDS`` = 12, with the
partition as a black box in the top. The flow's own count
(``flow/scripts/cell_counts.tcl``) gives, by unit:

.. code-block:: text

   unit                cells    flops   enable  buffers inverters  logic  area_um2
   u_admission         19463     2578       96     2002      2533  12254    2164.8
   u_buffer            22986     4508     5308     1843      4344   6983    2855.4
   total (qbm_port)    45033     7838     5688     4077      7370  20059    5388.1

   u_ingress          143752    24482    23411    14287      8725  72847   18722.6
   u_estimator         23625     3213     1289     2360      2587  14176    2848.4
   u_link              23424     3006     3302     3058      1980  12075    2756.6
   u_spill             14332     3268     6155      996      1135   2778    1851.2
   g_bank[*].u_bank     2850      140        0      237       690   1783     272.1  (each)
   total (top)        257430    39089    35449    25687     25858 131328   31793.9

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Measured cells
     - Size bar (1.5 x limit)
   * - ``qbm_port``
     - 21,000
     - 45,033
     - 63,000, met
   * - ``quillwort_bm``
     - 19,000
     - 257,430
     - 57,000, missed
   * - whole block
     - 187,000
     - 617,694
     -

The excess comes from storage. ASAP7 has no flop with an enable, so every held
register takes a mux, and the flops have only an inverted output, so most
carry an inverter. The ingress is by far the largest unit: 12 words a port
with out-of-order bank writes, which the bank-write cycle model needs for line
rate at 1,500 bytes.

The specification's planned sizes are corrected to these figures.
``NUM_BANKS`` is left at 12, since one bank moves the total by under 1%. The
next step is to cut the storage cost without cutting function: clock-gated
slot, buffer and table registers in place of enable muxes, per-queue tables
that the sweep reads in order held as shift registers, and a narrower ingress
slot store. The top's size stays in signoff/pending until then.
