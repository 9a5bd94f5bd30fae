# Top global route

set start $::env(FLOW_BUILD)/$::env(LEVEL)/7_repair.odb
set read_constraints 0
set corners [list $::env(CORNER)]
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_timing.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# Read the SDC with the tree built before routing. The router takes its
# clock nets from the timer, and without the clocks it routed them as
# signals on M2 to M7.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file

# Pin access is left to the detailed router, which finds the access points
# again. On the whole top it took over 40 minutes here (groute-top-3), and
# its run on the floorplan with the cells removed found none missing.

# Route, and stop on any overflow. The congestion report is written
# before the router stops.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $level_build/reports/congestion.rpt -verbose
write_db $level_build/8_groute.odb

# time with the routes' parasitics
estimate_parasitics -global_routing
report_corners groute
report_setup_units groute
report_clock_skew > $level_build/reports/groute_clock_skew.rpt
