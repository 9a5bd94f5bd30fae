# Implementation targets outside sign-off

set project_root [pwd]
set level $::env(LEVEL)
set database $::env(DB)
if {$level ni {qbm_port quillwort_bm}} { error "targets: unknown level $level" }
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "targets: no block in $database" }
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "targets: $level from $database"

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "targets: $name: pass, $detail"
  } else {
    puts "targets: $name: FAIL, $detail"
    incr failures
  }
}

# Targets. The utilization is the partition's planned 58%, and a placed or
# routed figure more than 2 points away from it means that the outline no
# longer fits the cells.
set slvt_limit 0.35
set utilization_target 0.58
set utilization_tolerance 0.02
set channel_limit_um 10.0

# Count every standard cell but fill, taps and end caps, which hold no logic.
proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}}]
}

# count the standard cells and their SLVT twins by master name
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    incr cells
    if {[string match {*_SL} [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# SLVT share of the level's own cells
lassign [count_cells $block] cells slvt
if {$cells == 0} { error "targets: no standard cells in $database" }
set share [expr {double($slvt) / $cells}]
report slvt_share [expr {$share <= $slvt_limit}] \
  [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# Partition utilization: placed cell area, taps included and fill left out,
# over the outline, as the specification sizes it.
if {$level eq "qbm_port"} {
  set die [$block getDieArea]
  set outline_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  if {$outline_area <= 0} { error "targets: the outline of $database is empty" }
  set utilization [expr {$cell_area / $outline_area}]
  set within [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
  report utilization [expr {$within && $unplaced == 0}] \
    [format "%.1f um2 of cells in %.2f x %.2f um, %.1f%% (target %.0f%%, within %.0f points)%s" \
      $cell_area [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {100 * $utilization}] \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] \
      [expr {$unplaced ? ", $unplaced cells not placed" : ""}]]
}

# At the top, count each partition copy with the partition's own cells.
if {$level eq "quillwort_bm" && [info exists ::env(PORT_DB)]} {
  set port_db [odb::dbDatabase_create]
  odb::read_db $port_db $::env(PORT_DB)
  set port_block [[$port_db getChip] getBlock]
  lassign [count_cells $port_block] port_cells port_slvt
  if {$port_cells == 0} { error "targets: no standard cells in $::env(PORT_DB)" }
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qbm_port"} { incr copies }
  }
  if {$copies != $port_count} { error "targets: $copies qbm_port instances, $port_count expected" }
  set total_cells [expr {$cells + $copies * $port_cells}]
  set total_slvt [expr {$slvt + $copies * $port_slvt}]
  set total_share [expr {double($total_slvt) / $total_cells}]
  report slvt_share_with_partitions [expr {$total_share <= $slvt_limit}] \
    [format "%d of %d cells SLVT with %d partitions of %d cells (%d SLVT), %.1f%% (limit %.0f%%)" \
      $total_slvt $total_cells $copies $port_cells $port_slvt [expr {100 * $total_share}] [expr {100 * $slvt_limit}]]
}

# channels between the stacked partitions, from port 0 in the south upwards
if {$level eq "quillwort_bm"} {
  set boxes {}
  for {set port 0} {$port < $port_count} {incr port} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} { error "targets: no instance u_port$port" }
    if {![$inst isPlaced]} { error "targets: u_port$port is not placed" }
    set box [$inst getBBox]
    lappend boxes [list $port [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set widest 0.0
  set faults {}
  for {set port 1} {$port < $port_count} {incr port} {
    lassign [lindex $boxes [expr {$port - 1}]] - x0 y0 x1 y1
    lassign [lindex $boxes $port] - next_x0 next_y0 next_x1 next_y1
    set channel [expr {($next_y0 - $y1) / double($dbu)}]
    set overlap [expr {(min($x1, $next_x1) - max($x0, $next_x0)) / double($dbu)}]
    puts [format "targets: channel u_port%d to u_port%d: %.3f um (limit %.1f um), side by side over %.3f um" \
      [expr {$port - 1}] $port $channel $channel_limit_um $overlap]
    if {$channel > $widest} { set widest $channel }
    if {$channel > $channel_limit_um + 1e-6} { lappend faults "u_port[expr {$port - 1}] to u_port$port $channel um" }
    if {$channel < 0} { lappend faults "u_port[expr {$port - 1}] and u_port$port overlap" }
    if {$overlap <= 0} { lappend faults "u_port$port is not stacked over u_port[expr {$port - 1}]" }
  }
  report channels [expr {![llength $faults]}] \
    [format "%d channels, widest %.3f um (limit %.1f um)%s" [expr {$port_count - 1}] $widest $channel_limit_um \
      [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
}

if {$failures} {
  puts "targets: $failures checks failed"
  exit 1
}
puts "targets: all checks passed"
