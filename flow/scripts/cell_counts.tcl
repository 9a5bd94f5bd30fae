# Cell counts by unit

set start $::env(FLOW_BUILD)/$::env(LEVEL)/1_synth.v
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Count as enable muxes the cells that hold a flop's value, since ASAP7 has
# no enable flop: the cell that drives D and reads the flop's own output, and
# a gate between the two when it has no other load.
proc hold_cells {driver flop_net} {
  set found {}
  foreach term [$driver getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {$net eq $flop_net} {
      lappend found $driver
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} continue
    set source_inst [$source getInst]
    foreach source_term [$source_inst getITerms] {
      if {[$source_term isInputSignal] && [$source_term getNet] eq $flop_net} {
        lappend found $driver
        if {[llength [$net getITerms]] == 2} { lappend found $source_inst }
      }
    }
  }
  return $found
}

set enable_muxes [dict create]
foreach inst [$block getInsts] {
  if {![string match {DFF*} [[$inst getMaster] getName]]} continue
  set output_net [[$inst findITerm QN] getNet]
  set data_net [[$inst findITerm D] getNet]
  if {$output_net eq "NULL" || $data_net eq "NULL"} continue
  set driver [$data_net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach cell [hold_cells [$driver getInst] $output_net] {
    dict set enable_muxes [$cell getName] 1
  }
}

# Sort each cell into its unit and kind. Macros and partitions are counted
# apart and left out of the cells and their area. Clock gates, whether from
# the RTL or from synthesis, have a column of their own.
set columns {cells flops enable_muxes clock_gates buffers inverters ties macros logic area}
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set parts [split $name /]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match {DFF*} $cell] || [string match {SDF*} $cell]} {
    set kind flops
  } elseif {[string match {ICG*} $cell]} {
    set kind clock_gates
  } elseif {[dict exists $enable_muxes $name]} {
    set kind enable_muxes
  } elseif {[string match {BUF*} $cell]} {
    set kind buffers
  } elseif {[string match {INV*} $cell]} {
    set kind inverters
  } elseif {[string match {TIE*} $cell]} {
    set kind ties
  } else {
    set kind logic
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach column $columns { set count($unit,$column) 0 }
  }
  incr count($unit,$kind)
  if {$kind eq "macros"} continue
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach column $columns { set count(total,$column) 0 }
foreach unit $units {
  foreach column $columns { set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}] }
}

# report
set report [open $level_build/reports/cell_counts.rpt w]
set line [format "%-16s %8s %8s %8s %6s %8s %9s %5s %6s %8s %9s" unit cells flops enable gates buffers inverters ties macros logic area_um2]
puts $line
puts $report $line
foreach unit [concat [lsort $units] total] {
  set line [format "%-16s %8d %8d %8d %6d %8d %9d %5d %6d %8d %9.1f" $unit $count($unit,cells) $count($unit,flops) \
    $count($unit,enable_muxes) $count($unit,clock_gates) $count($unit,buffers) $count($unit,inverters) $count($unit,ties) $count($unit,macros) \
    $count($unit,logic) $count($unit,area)]
  puts $line
  puts $report $line
}
close $report
