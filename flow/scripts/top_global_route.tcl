# Top global route

set start $::env(FLOW_BUILD)/$::env(LEVEL)/7_repair.odb
set read_constraints 0
set corners {SS FF}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# Read the SDC with the tree built before routing. The router takes its
# clock nets from the timer, and without the clocks it routed them as
# signals on M2 to M7.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file

# find every pin's access points, the partitions' included
pin_access

# Route, and stop on any overflow. The congestion report is written
# before the router stops.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $level_build/reports/congestion.rpt -verbose

# time with the routes' parasitics
estimate_parasitics -global_routing
report_corners groute
report_clock_skew > $level_build/reports/groute_clock_skew.rpt

write_db $level_build/8_groute.odb
