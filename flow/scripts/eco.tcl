# Timing ECO on the routed partition

# A round repairs the global route's database with the parasitics of the last
# detailed route, and routes the partition again from scratch. The router
# stopped with DRT-1231 (a pin without an access point) in each of four
# incremental runs on the routed database (route-port-4, route-port-6), and
# never in a run from the global route's guides, which takes about as long.
set round $::env(ECO_ROUND)
set previous [expr {$round == 1 ? "9_route" : "9_[expr {$round - 1}]_eco"}]
set previous_drc [expr {$round == 1 ? "route_drc" : "eco_[expr {$round - 1}]_drc"}]
set start $::env(FLOW_BUILD)/$::env(LEVEL)/[expr {$round == 1 ? "8_groute" : "8_[expr {$round - 1}]_eco"}].odb
set read_constraints 0
set corners {SS FF}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# Time with the parasitics extracted after the route. The global route's
# estimate stands under them for the nets that the repair adds or changes,
# which otherwise have no wire at all: a hold buffer that the repair of
# route-port-7 put 63 um from its load read 215 ps at SS once routed.
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $level_build/$previous.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file
report_corners eco_${round}_before

# Note where each cell stands and what each net connects, to find later
# what the repair changed.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set places_before [cell_places $block]
set pins_before [net_pins $block]

# count the markers in a router report
proc count_markers {file} {
  set markers 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match {violation type:*} [string trim $line]]} { incr markers }
  }
  close $handle
  return $markers
}
set markers_before [count_markers $level_build/reports/$previous_drc.rpt]
puts "eco: $markers_before violations left by the previous router run"

# repair slew and capacitance, setup at SS and hold at FF
global_route -start_incremental
# The round's router run moves every wire, so slews after it differ from
# those repaired here: on route-port-8 ten pins that this repair saw within
# the 320 ps limit came out at up to 355 ps (u_rx/in_data[235] D, 11% over),
# the same in the final stage's report and in sign-off's. The margin repairs
# each pin to 15% under its limit.
repair_design -slew_margin 15

# The clock gates are kept out of repair, and the reset reaches the admission
# unit's gate enables through their enable logic. A gate whose enable misses
# the setup margin at SS takes the level's fastest threshold voltage. In a
# repair-only trial on route-port-6's databases an RVT ICGx1 needed 87.8 ps
# of setup at SS, and the LVT twin lifted the worst enable by 28 ps.
set setup_margin [lindex $eco_setup_margins [expr {$round - 1}]]
set fastest_vt [expr {"SL" in $vt_tags ? "SL" : "L"}]
set gates_swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || $vt eq $fastest_vt} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack eq "" || $slack >= $setup_margin} continue
  replace_cell [$inst getName] $stem$fastest_vt
  incr gates_swapped
}
puts "eco: $gates_swapped clock gates moved to the ${fastest_vt}VT cells"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells alone. The others are locked so that
# the placement that the parasitics were extracted on stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
pad_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
report_corners eco_${round}_repaired

# Find what the repair changed.
set places_after [cell_places $block]
set pins_after [net_pins $block]
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set changed_nets 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { incr changed_nets }
}
puts "eco: [expr {[dict size $places_after] - [dict size $places_before]}] cells added, [dict size $moved] new or moved, $changed_nets nets changed"
global_route -end_incremental -congestion_report_file $level_build/reports/congestion_eco_$round.rpt
write_db $level_build/8_${round}_eco.odb

# Keep the last route when the repair changed nothing.
set drc_report $level_build/reports/eco_${round}_drc.rpt
file delete -force $drc_report
if {[dict size $moved] == 0 && $changed_nets == 0} {
  file copy -force $level_build/reports/$previous_drc.rpt $drc_report
  file copy -force $level_build/$previous.odb $level_build/9_${round}_eco.odb
  file copy -force $level_build/$previous.spef $level_build/9_${round}_eco.spef
  puts "eco: nothing changed, the last route kept"
  exit
}

# Route the whole partition on the new guides. The router stops once no
# marker is left; on route-port-9 it was still at 11 after its iteration
# 10, the settings' bound (73 after iteration 9), and its iterations past
# the sixth took 2 to 4 minutes each, so the ECO allows twenty. A later
# incremental run on the routed database, with the marked nets' wires
# destroyed, stopped on DRT-1231 at a scan-enable pin.
set eco_end_iteration [expr {max($route_end_iteration, 20)}]
detailed_route -output_drc $drc_report -droute_end_iter $eco_end_iteration -verbose 1
puts "eco: [count_markers $drc_report] violations left by the router"
write_db $level_build/9_${round}_eco.odb

# Extract the parasitics for the next round. The database is written first,
# since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_build/9_${round}_eco.spef
