Top repair and global route
===========================

Runs ``repair-top-1``, ``repair-top-2``, ``groute-top-1`` and
``groute-top-2`` took the tree of ``cts-top-5`` (see the record of the top
clock tree) towards routing, 4 threads, pinned. No detailed route of the top
has run.

Repair after the tree
---------------------

The repair stage reads SS and FF, each with its own run-time copy of the
macros' typical Liberty view. At its start, with placement parasitics:

.. code-block:: text

   cts: SS setup worst -916.0 ps, total -1297385.4 ps; hold worst -732.1 ps, total -348140.5 ps
   cts: FF setup worst -222.1 ps, total -740.0 ps; hold worst -422.5 ps, total -436926.8 ps

``repair-top-1`` repaired long wires (150 um), slew and capacitance, which
rebuffered the nets that the moved north group had left running to the
north band (246 buffers in 165 nets, worst setup -916.0 to -435.5 ps). Its
setup repair at the worst endpoint then made no step in 20 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 8868 endpoints with setup violations.
          0* |  ... | -435.500 |  -447268.6 | -1291513.5 |   8868 | u_estimator/_31595_/ENA

It was stopped. ``repair-top-2`` repairs the wires, slew and capacitance
alone (``repair_checks`` empty in the settings):

.. code-block:: text

   repair: SS setup worst -435.2 ps, total -1269743.7 ps; hold worst -731.1 ps, total -346888.2 ps
   repair: FF setup worst -29.5 ps, total -31.2 ps; hold worst -422.6 ps, total -434287.4 ps

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup worst (ps)
     - Hold worst (ps)
   * - ``clk_core``
     - -340.5
     - -731.1
   * - ``clk_half``
     - -37.4
     - -235.3
   * - ``clk_qtr``
     - -435.2
     - -255.1
   * - ``clk_thru``
     - +265.7
     - -81.2
   * - ``pclk``
     - +5,156.5
     - -7.3

Each figure is the worst over both corners. 303 electrical violations
remain, the worst the slew on the ``scan_in`` port nets (up to 2,921 ps
against 320 ps), which the floorplan marks as untouchable.

Global route
------------

``groute-top-1`` stopped in ``pin_access``:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_port0/adm_count_chip[0] (qbm_port).
   [ERROR DRT-0073] No access point for u_port1/adm_count_chip[0] (qbm_port).

The partitions sit off the top's M4 track grid. The M4 tracks run at
0.012 + k x 0.048 um, and the abstract's pins lie on that grid in the
partition's own frame, but ``u_port0`` is placed at y = 25.36 um and the
partitions step by 66.16 um, neither a multiple of 0.048 um. Every
partition pin is therefore 16 or 32 nm off a track. The detailed router
runs the same pin access, so the top cannot be detail-routed until the
floorplan puts the partitions on the grid, for example with channels of
9.984 um and the stack's bottom at a multiple of 0.048 um.

``groute-top-2`` routes without ``pin_access``, with 45% of M2 taken out
of the router's capacity. When this record was written it was in the
router's extra iterations against overflow, about two minutes each:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 6/50

Its log is ``build/flow/quillwort_bm/logs/top_global_route.log``. The
router also reported ``Found 0 clock nets``: the stage reads the SDC only
after routing, so the clock nets are routed as signals on M2 to M7 and not
on the M5 and M6 that their estimate assumes.

Not run or not met
------------------

- Setup and hold repair after the tree (stopped, then left out).
- Detailed route, antenna repair, fill and the final stage, blocked by the
  partitions' pin access. Their stages are written but have not run.
- The layout picture of the top and the failing run of the clock report on
  the placed database (``make clock-report-top-bad``).
