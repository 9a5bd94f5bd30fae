# Top congestion trial

# Route a placed top with the flow's layers and adjustments but few rounds,
# to judge a floorplan before the tree. CONGESTION_DB names the database
# (the placed one by default) and CONGESTION_ITERATIONS the rounds, and
# CONGESTION_ROUTE=0 stops after the placement figures. Nothing is written
# back to the database.
set start [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$::env(FLOW_BUILD)/$::env(LEVEL)/5_place.odb"}]
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set tag [expr {[info exists ::env(CONGESTION_TAG)] ? $::env(CONGESTION_TAG) : "trial"}]
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 3}]
puts "congestion: $start, $iterations rounds, tag $tag"

# find the zones from the bank macros
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set column [list [expr {[$box xMin] / 1e3}] [expr {[$box xMax] / 1e3}]]
  if {$column ni $columns} { lappend columns $column }
}
set columns [lsort -real -index 0 $columns]
if {[llength $columns] != 4} { error "congestion: [llength $columns] bank columns found, 4 expected" }
set port_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qbm_port"} {
    set port_right [expr {max($port_right, [[$inst getBBox] xMax] / 1e3)}]
  }
}
set die_right [expr {[[$block getDieArea] xMax] / 1e3}]
lassign $columns column0 column1 column2 column3
set zones [list \
  stack 0.0 $port_right \
  spine $port_right [lindex $column0 0] \
  column0 {*}$column0 \
  west_channel [lindex $column0 1] [lindex $column1 0] \
  column1 {*}$column1 \
  back_channel [lindex $column1 1] [lindex $column2 0] \
  column2 {*}$column2 \
  east_channel [lindex $column2 1] [lindex $column3 0] \
  column3 {*}$column3 \
  east_zone [lindex $column3 1] $die_right]
set zone_file $level_build/reports/congestion_${tag}_zones.txt
set out [open $zone_file w]
foreach {name x0 x1} $zones { puts $out [format "%s %.3f %.3f" $name $x0 $x1] }
close $out

proc zone_of {x} {
  global zones
  foreach {name x0 x1} $zones {
    if {$x >= $x0 && $x < $x1} { return $name }
  }
  return outside
}

# Report cell area against rows in each zone, and by unit in the field.
set cell_area [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set zone [zone_of [expr {([$box xMin] + [$box xMax]) / 2e3}]]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict set cell_area $zone [expr {([dict exists $cell_area $zone] ? [dict get $cell_area $zone] : 0.0) + $area}]
  if {[string match *channel $zone] || $zone eq "east_zone"} {
    set unit [lindex [split [$inst getName] /] 0]
    regsub {^g_bank\\?\[\d+\\?\]\.u_bank$} $unit banks unit
    if {![string match u_* $unit] && $unit ne "banks"} { set unit other }
    set key "$zone $unit"
    dict set unit_area $key [expr {([dict exists $unit_area $key] ? [dict get $unit_area $key] : 0.0) + $area}]
  }
}
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name x0 x1} $zones {
    set overlap [expr {min([$box xMax] / 1e3, $x1) - max([$box xMin] / 1e3, $x0)}]
    if {$overlap <= 0} continue
    dict set row_area $name [expr {([dict exists $row_area $name] ? [dict get $row_area $name] : 0.0) + $overlap * [$box dy] / 1e3}]
  }
}
foreach {name x0 x1} $zones {
  if {$name eq "stack"} continue
  set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
  set rows [expr {[dict exists $row_area $name] ? [dict get $row_area $name] : 0.0}]
  puts [format "congestion: zone %-12s x %7.2f to %7.2f, cells %8.1f um2 in rows of %8.1f um2, %5.1f%%" \
    $name $x0 $x1 $cells $rows [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
# The same by band of one partition's height from the south edge, since
# the cells crowd beside the banks: on groute-top-7 the channels held 88 to
# 92% in their middle bands and under 8% in the outer ones.
set bands 8
set band_height [expr {[[$block getDieArea] yMax] / 1e3 / $bands}]
set band_cells [dict create]
set band_rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set key "[zone_of [expr {([$box xMin] + [$box xMax]) / 2e3}]] [expr {min($bands - 1, int(([$box yMin] + [$box yMax]) / 2e3 / $band_height))}]"
  dict set band_cells $key [expr {([dict exists $band_cells $key] ? [dict get $band_cells $key] : 0.0) + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {min($bands - 1, int(([$box yMin] + [$box yMax]) / 2e3 / $band_height))}]
  foreach {name x0 x1} $zones {
    set overlap [expr {min([$box xMax] / 1e3, $x1) - max([$box xMin] / 1e3, $x0)}]
    if {$overlap <= 0} continue
    dict set band_rows "$name $band" [expr {([dict exists $band_rows "$name $band"] ? [dict get $band_rows "$name $band"] : 0.0) + $overlap * [$box dy] / 1e3}]
  }
}
puts [format "congestion: utilization by band of %.2f um from the south edge, in %%" $band_height]
foreach {name x0 x1} $zones {
  if {$name eq "stack" || [string match column* $name]} continue
  set line [format "congestion: band %-12s" $name]
  for {set band 0} {$band < $bands} {incr band} {
    set cells [expr {[dict exists $band_cells "$name $band"] ? [dict get $band_cells "$name $band"] : 0.0}]
    set rows [expr {[dict exists $band_rows "$name $band"] ? [dict get $band_rows "$name $band"] : 0.0}]
    append line [format " %5.1f" [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
  }
  puts $line
}

foreach key [lsort [dict keys $unit_area]] {
  set area [dict get $unit_area $key]
  if {$area >= 50} { puts [format "congestion: %-30s %8.1f um2" $key $area] }
}

# Count the signal nets that cross the middle of each column.
set middles {}
foreach column $columns { lappend middles [expr {([lindex $column 0] + [lindex $column 1]) / 2.0}] }
set crossings {0 0 0 0}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2e3}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2e3}]
  }
  if {[llength $xs] < 2} continue
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  for {set index 0} {$index < 4} {incr index} {
    set middle [lindex $middles $index]
    if {$low < $middle && $high > $middle} { lset crossings $index [expr {[lindex $crossings $index] + 1}] }
  }
}
puts "congestion: nets across the middle of columns 0 to 3: [join $crossings {, }]"

if {[info exists ::env(CONGESTION_ROUTE)] && !$::env(CONGESTION_ROUTE)} {
  puts "congestion: placement figures only"
  exit
}

# route with the flow's layers and adjustments
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $level_build/reports/congestion_${tag}.rpt
global_route -congestion_report_file $report -congestion_iterations $iterations -allow_congestion -verbose

# map and zones
set map $level_build/reports/congestion_${tag}.png
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[file exists $report] && [file size $report] > 0} {
  set die [$block getDieArea]
  puts [exec $python $::env(PROJECT_ROOT)/flow/scripts/top_congestion_map.py $report $map $zone_file \
    [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
} else {
  puts "congestion: no gcell over capacity"
}
