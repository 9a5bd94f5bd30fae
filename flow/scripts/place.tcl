# Placement

set start $::env(FLOW_BUILD)/$::env(LEVEL)/4_scan.odb
set read_constraints 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}

# buffer the ports
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, capacitance and fanout. The fanout bound is the flow's own and
# makes repair build trees for scan_en and the resets, which it otherwise
# drives through one long string of buffers.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
set design_options [expr {[info exists place_design_options] ? $place_design_options : {}}]
repair_design {*}$design_options

# Repair setup before the tree, mostly by sizing the trees that repair_design
# built of BUFx2. A level can limit the effort in its settings.
set repair_options [expr {[info exists place_repair_options] ? $place_repair_options : {}}]
repair_timing -setup -setup_margin 0 {*}$repair_options

# Legalize. At the top, repair buffers on nets that cross a partition land
# far from any row, so the reach (in um) is wide there.
pad_cells
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

# connect the supply pins of cells added since the grid
global_connect

# the cells' supply pins now lie on the rails
check_power_grid -net VDD
check_power_grid -net VSS

# Report at the slow corner with ideal clocks, the same way for every level.
estimate_parasitics -placement
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set report [open $level_build/reports/place.rpt w]
foreach line [list \
    [format "place: cells %d, cell area %.1f um2, macro area %.1f um2" [llength [$block getInsts]] $cell_area $macro_area] \
    [format "place: core %.1f um2, utilization %.1f%%" $core_area [expr {100 * $utilization}]] \
    [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]] {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 > $level_build/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 5 -from [all_registers -clock_pins] > $level_build/reports/place_register_paths.rpt
check_setup -verbose > $level_build/reports/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_build/reports/place_electrical.rpt

write_db $level_build/5_place.odb

# Write the outline and pins for the level above. Its floorplan needs no
# more until the partition is routed.
if {$design_name eq "qbm_port"} {
  write_abstract_lef -bloat_occupied_layers $level_build/qbm_port.lef
}
