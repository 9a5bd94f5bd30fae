Top repair and global route on the routed partition views
==========================================================

These runs take the tree of ``cts-top-10`` onwards (see the record of the
top clock tree on the routed partition views) through repair and global
routing, 4 threads, pinned, on the placed top of ``place-top-23``. Each
stage reads the partition's routed abstract and one of its timing views
(``PORT_VIEWS``, one corner a session).

Repair in sessions of one corner
--------------------------------

``repair-top-4`` loaded SS and FF in one session and found 18,160 hold
endpoints at its start. With both corners loaded, the divided clocks take
the slow corner's latency up to their gates at FF too, and the partition's
views are written one a corner. The repair stage now runs three sessions,
each with its own database:

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Database
     - Work
   * - design
     - SS
     - ``7_1_design.odb``
     - long wires (150 um), slew, capacitance and fanout
   * - hold
     - FF
     - ``7_2_hold.odb``
     - hold, at most 8% of the instances as buffers (3% in
       ``repair-top-5`` and ``repair-top-6``) and 4 passes, the step
       stopped by make after ``TOP_HOLD_LIMIT`` (60 minutes by default)
   * - check
     - SS
     - ``7_repair.odb``
     - setup report by top unit (setup repair stays off)

Before repairing, the hold step sorts the misses by launching and
capturing clock and by the pin they end at, and writes the three worst
paths of each pair.

repair-top-5
~~~~~~~~~~~~

On the tree of ``cts-top-15``, whose padded groups were held 700 ps less
their spread while the bank groups clocked at 786 to 826 ps:

.. code-block:: text

   cts: default setup worst -1038.1 ps, total -130982.8 ps; hold worst -278.7 ps, total -490094.6 ps
   [INFO RSZ-0038] Inserted 719 buffers in 438 nets.
   repair_design: default setup worst -967.0 ps, total -110305.4 ps; hold worst -258.1 ps, total -476171.8 ps
   cts_ff: default setup worst -686.4 ps, total -6864.5 ps; hold worst -166.7 ps, total -432112.8 ps
   cts_ff: 13711 hold endpoints read (at most 25000)

Hold misses at FF by clock pair and end pin (slack below 0):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - End
     - Endpoints
     - Worst (ps)
   * - ``clk_core`` to ``clk_core``
     - D
     - 8,347
     - -144.5
   * - ``clk_core`` to ``clk_core``
     - SI
     - 3,095
     - -166.7
   * - ``clk_core`` to ``clk_core``
     - partition pins
     - 422
     - -83.7
   * - ``clk_core`` to ``clk_qtr``
     - D
     - 447
     - -153.0
   * - ``clk_half`` to ``clk_half``
     - partition pins (``port*`` inputs)
     - 775
     - -39.7
   * - ``clk_qtr`` to ``clk_qtr``
     - SI
     - 248
     - -76.7
   * - ``clk_thru`` to ``clk_thru``
     - D and SI
     - 346
     - -83.2
   * - other
     -
     - 31
     - -32.0

The worst paths of ``clk_core`` to ``clk_core`` run from the ingress into
the banks' write slots:

.. code-block:: text

   Startpoint: u_ingress/g_port[2].u_port/count_q[2]$_SDFF_PN0_
   Endpoint: g_bank[4].u_bank/slot_data[294]$_DFFE_PP_
                                -166.71   slack (VIOLATED)

The spine's groups were padded to 700 ps less their spread and the bank's
could not be padded, so the write slots clocked about 100 ps after the
ingress registers that feed them. The hold repair found 24,088 endpoints
within its 10 ps margin and was stopped after its first line, to take the
cause out of the tree first. The tree stage now pads every group to the
partitions' registers with a cap of 900 ps (``cts-top-16``).

The worst setup paths after the tree are not in the ingress. They run from
``scan_in[0]`` to ``scan_in[4]`` into ``u_port0`` (-967.0 ps at SS), over the
long nets from the port buffers on the north edge, which the floorplan
keeps from repair, and which the flow times in func at ``clk_core``.

repair-top-6
~~~~~~~~~~~~

On the tree of ``cts-top-16``, 11 minutes for the design step and 3.3 GB
at most:

.. code-block:: text

   cts: default setup worst -1035.7 ps, total -153829.6 ps; hold worst -209.0 ps, total -144752.3 ps
   repair_design: default setup worst -1033.4 ps, total -142207.0 ps; hold worst -188.0 ps, total -133916.1 ps
   cts_ff: default setup worst -725.2 ps, total -7335.0 ps; hold worst -126.2 ps, total -166347.8 ps
   cts_ff: 8501 hold endpoints read (at most 25000)
   [INFO RSZ-0046] Found 18404 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7133 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - Hold at FF after the tree
     - ``repair-top-5``
     - ``repair-top-6``
   * - endpoints below 0 ps
     - 13,711
     - 8,501
   * - worst (ps)
     - -166.7
     - -126.2
   * - total (ps)
     - -432,112.8
     - -166,347.8
   * - ``clk_core`` to ``clk_core`` at D
     - 8,347, worst -144.5
     - 3,027, worst -89.5
   * - ``clk_core`` to ``clk_core`` at SI
     - 3,095, worst -166.7
     - 3,365, worst -126.2
   * - ``clk_core`` to ``clk_qtr`` at D
     - 447, worst -153.0
     - 1,062, worst -110.5
   * - endpoints inside the 10 ps margin
     - 24,088
     - 18,404

The repair stopped at its bound of 3% (7,133 buffers) after about 10
minutes, so the step failed as it must and wrote no database. What was
left at that point is not known, since the step stops before its report.
The worst paths are still the ingress into the write slots of ``g_bank[4]``
(scan input, -126.2 ps), because the bank groups clock 20 to 60 ps after the
padded groups, and the estimator into its ``clk_qtr`` registers (-110.5 ps).

repair-top-7
~~~~~~~~~~~~

The same tree and design step, with the hold bound raised to 8% (about
18,000 buffers) and a limit of 35 minutes on the hold step. The repair ran
through in about 17 minutes with 12,522 buffers and left misses that four
passes did not reach:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12522 hold buffers.
   repair_hold: default setup worst -725.2 ps, total -7690.9 ps; hold worst -111.0 ps, total -38798.2 ps
   repair_hold: 1917 hold endpoints read (at most 25000)
   repair: default setup worst -1032.4 ps, total -157882.0 ps; hold worst -146.5 ps, total -21808.2 ps

The last line is the check step at SS.

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - Before repair
     - After repair
   * - endpoints below 0 ps
     - 8,501
     - 1,917
   * - worst (ps)
     - -126.2
     - -111.0
   * - total (ps)
     - -166,347.8
     - -38,798.2
   * - ``clk_core`` to ``clk_core`` at SI
     - 3,365, worst -126.2
     - 1,199, worst -111.0
   * - ``clk_core`` to ``clk_core`` at D
     - 3,027, worst -89.5
     - 55, worst -39.1
   * - ``clk_core`` to ``clk_qtr`` at D
     - 1,062, worst -110.5
     - 96, worst -89.2
   * - ``clk_thru`` to ``clk_thru`` (``thru_in`` ports, D and SI)
     - 346, worst -83.2
     - 342, worst -59.5
   * - ``clk_qtr`` to ``clk_qtr`` at SI
     - 261, worst -52.7
     - 170, worst -39.2

The whole step, with legalization and the reports, took 32 minutes and
3.5 GB at most. Hold at SS is still -146.5 ps, since the skew between the
groups is larger there.

Setup at SS after repair, by the top unit the endpoints lie in (setup
repair is off):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
   * - ``u_port0`` to ``u_port4`` (``scan_in`` into the partitions)
     - 24
     - -1,032.4
   * - ``u_cg_north``
     - 8
     - -291.8
   * - ports
     - 103
     - -272.3
   * - ``u_ingress``
     - 521
     - -221.6
   * - ``u_link``
     - 800
     - -217.5
   * - ``u_estimator``
     - 700
     - -196.1
   * - ``g_bank`` (all banks)
     - 156
     - -160.8
   * - ``u_dequeue``
     - 282
     - -105.2

Setup is not near met outside the ingress, so detailed routing was not
started.

Global route
------------

``groute-top-4`` routed the database of ``repair-top-7`` without setup
being met, to learn its overflow, with the SDC read first and 45% of M2
taken out of the router's capacity. ``pin_access`` was taken out of the
stage, since it took over 40 minutes in ``groute-top-3`` and the detailed
router finds the access points again. The router now takes its clock nets
from the timer:

.. code-block:: text

   [INFO GRT-0019] Found 10184 clock nets.
   M2         Horizontal    3272975       1677742          48.74%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 5/50

The first routing left overflow, and each extra iteration took four to
five minutes, with 7.1 GB at most. The run was stopped in its extra iterations
in its fifth, after 26 minutes, so the overflow after them, the congestion report and the
timing at global route are not known, and there is no ``8_groute.odb``.

Not run or not met
------------------

- Hold at FF after repair: 1,917 endpoints below 0 ps, worst -111.0 ps,
  1,199 of them scan inputs between ``clk_core`` groups; 342 ``thru_in``
  ports against their minimum input delay of 0. Hold at SS is -146.5 ps.
- Setup at SS outside the ingress: the partitions' scan inputs
  (-1,032.4 ps), the north group (-291.8 ps), the link manager
  (-217.5 ps), the estimator (-196.1 ps), the banks (-160.8 ps) and the
  dequeue (-105.2 ps). Setup repair stays off.
- Global route did not finish, so detailed route, antenna repair, fill, the
  final database, netlist, SPEF and GDS were not made, and no layout
  picture of a routed top exists.
- The hold step's report before the repair reads at most 25,000 paths,
  which covered every endpoint below 0 ps in these runs (8,501 and 13,711).
- The repair's FF hold figures were not compared with sign-off's, and no
  sign-off check was run on these databases.
- The top's power grid connects M6 to M7 with a cut pitch of 0.078 um
  everywhere and the partitions' and memories' grids without one; whether
  that passes the V6 spacing rule was not checked, since the grid comes
  with the placed database.
