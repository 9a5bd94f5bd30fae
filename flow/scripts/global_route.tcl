# Global route

set start $::env(FLOW_BUILD)/$::env(LEVEL)/7_repair.odb
set read_constraints 0
set corners {SS FF}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# route, and stop on any overflow
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route -congestion_report_file $level_build/reports/congestion.rpt -verbose

# Time with the routes' parasitics. The SDC is read after them, since the
# port budgets count from the clock arrivals.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file
report_corners groute_before

# repair slew and capacitance, then setup and hold, rerouting what moved
repair_design
global_route -start_incremental
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $level_build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $level_build/reports/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners groute

write_db $level_build/8_groute.odb
