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

# Repair setup at SS once more, keeping the hold buffers. The hold step at
# FF cannot see SS, and on repair-top-9 it strung six BUFx2 on the shared
# read_q net of g_bank[6], which missed setup by 285.6 ps at SS.
set_max_fanout $max_fanout [current_design]
report_corners groute_start
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -verbose
pad_cells
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners groute_setup
report_setup_units groute_setup

# Pin access is left to the detailed router, which finds the access points
# again. On the whole top it took over 40 minutes here (groute-top-3), and
# its run on the floorplan with the cells removed found none missing.

# Route with a bounded number of rounds against overflow. Each round took
# four to five minutes on the whole top (groute-top-4). The router stops on
# any overflow left, unless the settings allow it, and writes the congestion
# report first either way.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [list -congestion_iterations $route_congestion_iterations]
if {$route_congestion_allowed} { lappend route_options -allow_congestion }
global_route -congestion_report_file $level_build/reports/congestion.rpt {*}$route_options -verbose
write_db $level_build/8_groute.odb

# time with the routes' parasitics
estimate_parasitics -global_routing
report_corners groute
report_setup_units groute
report_clock_skew > $level_build/reports/groute_clock_skew.rpt
