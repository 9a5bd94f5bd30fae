# Timing ECO on the routed partition

# Round 1 starts from the router's database, round 2 from round 1's.
set round $::env(ECO_ROUND)
set previous [expr {$round == 1 ? "9_route" : "9_[expr {$round - 1}]_eco"}]
set previous_drc [expr {$round == 1 ? "route_drc" : "eco_[expr {$round - 1}]_drc"}]
set start $::env(FLOW_BUILD)/$::env(LEVEL)/$previous.odb
set read_constraints 0
set corners {SS FF}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# time with the parasitics extracted after the route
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
repair_design
repair_timing -setup -setup_margin [lindex $eco_setup_margins [expr {$round - 1}]]
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells alone. The others are locked so that
# their routes stay valid.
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

# Destroy the wires of every signal and clock net whose pins changed or
# moved, to route them again.
set places_after [cell_places $block]
set pins_after [net_pins $block]
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: [expr {[dict size $places_after] - [dict size $places_before]}] cells added, [dict size $moved] new or moved, $rerouted nets to route again"

# Keep the routing when the repair changed nothing. A router run on the
# routed partition starts its schedule from iteration 0 over the whole block,
# however small the change, and takes 20 minutes or more, so the markers
# that the previous run left are carried over to its report.
set drc_report $level_build/reports/eco_${round}_drc.rpt
file delete -force $drc_report
if {$rerouted == 0} {
  global_route -end_incremental -congestion_report_file $level_build/reports/congestion_eco_$round.rpt
  file copy $level_build/reports/$previous_drc.rpt $drc_report
  puts "eco: nothing changed, routing kept"
} else {
  # Route every net on a scan enable pin again from the guides. On the
  # routed database the router stopped twice on such a pin with DRT-1231 (no
  # access point), each time a quarter of an hour in.
  set enables 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SE"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr enables
      break
    }
  }
  puts "eco: $enables scan enable nets routed again"

  # Route the changed nets. The router also works on the markers that the
  # previous run left, so it gets its own iteration limit.
  global_route -end_incremental -congestion_report_file $level_build/reports/congestion_eco_$round.rpt
  set route_options [expr {[info exists eco_route_end_iteration] ? [list -droute_end_iter $eco_route_end_iteration] : {}}]
  # The router can stop with DRT-1231 on a pin whose net kept its wires
  # (route-port-4, twice). Then every signal and clock wire is destroyed and
  # the whole partition is routed again on its guides.
  if {[catch {detailed_route -output_drc $drc_report {*}$route_options -verbose 1} message]} {
    if {![string match {*DRT-1231*} $message]} { error $message }
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr destroyed
    }
    puts "eco: the router stopped with DRT-1231, $destroyed nets routed again on their guides"
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  }
}
puts "eco: [count_markers $drc_report] violations left by the router"

write_db $level_build/9_${round}_eco.odb

# Extract the parasitics for the next round. The database is written first,
# since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_build/9_${round}_eco.spef
