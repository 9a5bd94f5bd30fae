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

# Count what the router left. Its report keeps at most 10,000 markers of a
# type (route-top-8 left 367,196 and listed 66,225), so a full type makes
# the count a lower bound; the router's own total is in the log
# (DRT-0199).
set markers 0
set by_type [dict create]
set handle [open $level_build/reports/route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^violation type: (.*)$} [string trim $line] -> type]} {
    incr markers
    dict incr by_type $type
  }
}
close $handle
set capped [dict keys [dict filter $by_type value 10000]]
if {[llength $capped] > 0} {
  puts "route: at least $markers violations left by the router; the report stops at 10,000 of [join $capped {, }]"
} else {
  puts "route: $markers violations left by the router"
}

write_db $level_build/9_route.odb

# Extract the parasitics. The database is written first, since extraction
# drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_build/9_route.spef
