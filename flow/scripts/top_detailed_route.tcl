# Top detailed route

set start $::env(FLOW_BUILD)/$::env(LEVEL)/8_groute.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# Write the markers after every iteration, since the router writes its
# report only at its end, and the top's first iteration takes two hours.
# A run may bound the router's iterations below the settings' figure with
# ROUTE_END_ITERATION, to reach a dirty layout for sign-off sooner.
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
  puts "route: iterations end after $route_end_iteration (ROUTE_END_ITERATION)"
}
set route_options [expr {[info exists route_end_iteration] ? [list -droute_end_iter $route_end_iteration] : {}}]
detailed_route -output_drc $level_build/reports/route_drc.rpt -output_maze $level_build/reports/route_maze.log \
  -drc_report_iter_step 1 {*}$route_options -verbose 1

# count what the router left
set markers 0
set handle [open $level_build/reports/route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match {violation type:*} [string trim $line]]} { incr markers }
}
close $handle
puts "route: $markers violations left by the router"

write_db $level_build/9_route.odb

# Extract the parasitics. The database is written first, since extraction
# drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_build/9_route.spef
