First flat timing across both levels
====================================

Run ``flat-1`` is ``make flat-timing THREADS=2`` (``scripts/flat_timing.tcl``
in sta, one corner a session) on the top's final netlist and parasitics of
``route-top-8`` with the partition's final netlist and parasitics of
``route-port-8`` read eight times (``read_spef -path u_portN``). The top of
``route-top-8`` was routed against ``route-port-7``'s abstract, which equals
``route-port-8``'s line for line. Each corner took about ten minutes beside
two sign-off runs.

A fault in the script
---------------------

The first run at SS printed ``clk_core worst 510.3 ps, 1862 failing
endpoints``. The script took the worst setup slack from the first path of
``find_timing_paths -group_path_count 1``, which returns one path a path
group in no order of slack, and failed a clock only on that figure, so
clk_core and clk_half passed the setup line with failing endpoints. It now
takes the least slack over all returned paths and fails a clock with any
failing endpoint (0d7cc9b). The SS corner was run again with the fix; the FF
figures below come from the run before it, where the first group happened to
be the worst (its failing counts do not depend on the fault).

Figures
-------

.. code-block:: text

   setup by capturing clock (SS)
     clk_core      worst    -267.4 ps,   1862 failing endpoints
     clk_half      worst     -71.7 ps,      5 failing endpoints
     clk_qtr       worst     -84.9 ps,      4 failing endpoints
   hold by capturing clock (FF)
     clk_core      worst    -126.5 ps,   1282 failing endpoints
     clk_half      worst      -8.5 ps,     26 failing endpoints
     clk_qtr       worst     -73.3 ps,    214 failing endpoints
     clk_thru      worst     -73.7 ps,    338 failing endpoints

   insertion delay at the register clock pins (SS, late, rising)
     clk_core  113893 pins (62752 in partitions), mean  734.2 ps, max  888.6 ps, limit 715: FAIL
     clk_half   61392 pins (61312 in partitions), mean  725.9 ps, max  781.5 ps, limit 715: FAIL
     clk_qtr     3372 pins (0 in partitions), mean  733.9 ps, max  814.2 ps, limit 715: FAIL

   skew on paths among the related clocks, worst over the two corners
     clk_core to clk_core  +281.5 ps (SS), +168.8 ps (FF)
     clk_core to clk_half  -103.7 ps (SS)
     clk_core to clk_qtr   +146.0 ps (SS)
     clk_qtr  to clk_qtr   -114.5 ps (SS)
     the other five pairs within 100 ps at both corners

   forwarded clocks against the mean arrival at their port registers
     clk_half_out  -57.3 ps at SS (limit 30), +26.0 ps at FF
     clk_qtr_out   +14.8 ps at SS, -11.4 ps at FF

   port inputs hold at FF: -8.5 ps against the mean arrival, -34.5 ps against clk_half_out

At FF every insertion is under 715 ps (clk_core at most 570.5 ps). The
script fails both corners.

These are figures of a top with the clock trunk of ``cts-top-18`` and one
router iteration (about 367,000 markers), so they say where the top stands,
not what its design can reach. The committed trunk (``cts-top-24``) and the
partition's trees of ``route-port-9`` are not in them.
