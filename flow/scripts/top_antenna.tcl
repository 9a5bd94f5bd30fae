# Top antenna check and repair

set start $::env(FLOW_BUILD)/$::env(LEVEL)/9_route.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# ASAP7 has no antenna diode, so a violation is repaired by layer jumpers
# and the router runs again on the nets that changed. Skip the jumpers when
# the detailed route was cut short: its markers are left anyway, and the
# router's rerun costs about 2 minutes per 10,000 cells, nearly an hour at
# the top.
set violations [check_antennas -report_file $level_build/reports/antenna.rpt]
puts "antenna: $violations nets violate"
if {$violations > 0 && ![info exists route_end_iteration]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $level_build/reports/antenna_drc.rpt -verbose 1
  set violations [check_antennas -report_file $level_build/reports/antenna.rpt]
  puts "antenna: $violations nets violate after repair"
}

# Keep the database when nets still violate, so that the layout reaches
# sign-off, whose antenna check judges them. The stage fails on them only
# when the settings ask for it.
if {$violations > 0} {
  if {![info exists antenna_violations_allowed] || !$antenna_violations_allowed} {
    error "antenna: $violations nets still violate"
  }
  puts "antenna: $violations nets still violate, kept for sign-off"
}

write_db $level_build/10_antenna.odb
