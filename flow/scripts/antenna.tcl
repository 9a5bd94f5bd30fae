# Antenna check and repair

set start $::env(FLOW_BUILD)/$::env(LEVEL)/9_$::env(ECO_ROUNDS)_eco.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# ASAP7 has no antenna diode, so a violation is repaired by layer jumpers and
# the router runs again on the nets that changed.
set violations [check_antennas -report_file $level_build/reports/antenna.rpt]
puts "antenna: $violations nets violate"
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $level_build/reports/antenna_drc.rpt -verbose 1
  set violations [check_antennas -report_file $level_build/reports/antenna.rpt]
  puts "antenna: $violations nets violate after repair"
  if {$violations > 0} { error "antenna: $violations nets still violate" }
}

write_db $level_build/10_antenna.odb
