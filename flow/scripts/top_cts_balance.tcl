# Top clock tree balance

set start $::env(FLOW_BUILD)/$::env(LEVEL)/6_1_trees.odb
set read_constraints 1
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/scripts/top_clock_edit.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $level_build/reports/cts.rpt a]

# Find the taps, the local trees and the SRAM buffers of the tree step, and
# number the new delay buffers after its own.
set taps {}
set drive_nets [dict create]
set sram_pins [dict create]
set sram_roots [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_pad_([0-9]+)$} $name -> index]} {
    set pad_count [expr {max($pad_count, $index + 1)}]
  } elseif {[regexp {^clk_tap_(.+)$} $name -> tap]} {
    lappend taps $tap
  } elseif {[string match clk_drive_* $name]} {
    dict set drive_nets [[[$inst findITerm A] getNet] getName] [[$inst findITerm Y] getNet]
  } elseif {[regexp {^clk_sram_([0-9]+)$} $name -> index]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { dict set sram_pins $index [pin_of $iterm] }
    }
    if {![dict exists $sram_pins $index]} { error "cts: $name drives no SRAM clock pin" }
    dict set sram_roots $index [[$inst findITerm A] getNet]
  }
}
puts "cts: [llength $taps] taps, [dict size $drive_nets] local trees, [dict size $sram_pins] SRAM clock pins"

# Report each local tree from its drive buffer.
dict for {name drive} $drive_nets {
  set arrivals {}
  foreach iterm [register_iterms $drive] {
    if {[is_register [$iterm getInst]]} { lappend arrivals [get_property [pin_of $iterm] arrival_max_rise] }
  }
  if {![llength $arrivals]} continue
  set input [get_property [get_pins [[[driver $drive] getInst] getName]/A] arrival_max_rise]
  set line [format "cts: tree %-28s %5d registers, drive %6.1f, mean %6.1f, latest %6.1f ps" $name \
    [llength $arrivals] $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  puts $line
  puts $report $line
}

# List the latest registers with the clock cells above them.
proc clock_cells {iterm} {
  set cells {}
  set buffers 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set source $other }
    }
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      lappend cells [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[string match clk_tap_* [$inst getName]]} { lappend cells [$inst getName] }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
  return [list $buffers $cells]
}
set latest {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set iterm [$inst findITerm CLK]
  lappend latest [list [get_property [pin_of $iterm] arrival_max_rise] $iterm]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 19] {
  lassign $entry arrival iterm
  set name [[$iterm getInst] getName]
  lassign [clock_cells $iterm] buffers cells
  set line [format "cts: late %6.1f ps %s, %d buffers, below %s" $arrival $name $buffers [join [lreverse $cells] " "]]
  puts $line
  puts $report $line
}

# Pad the SRAM clock pins, the register taps and the forwarded clocks in one
# step, each by whole delay buffers, from the arrivals read on loading.
# Each early pin or tap gets as many buffers as fit in its gap and the
# tolerance, and one that is already later keeps its arrival.
proc pad_count_for {arrival target} {
  global clock_pad_delay clock_balance_tolerance
  if {$target - $arrival <= $clock_balance_tolerance} { return 0 }
  return [expr {int(($target - $arrival + $clock_balance_tolerance) / $clock_pad_delay)}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
set pads [dict create]

# Each SRAM clock pin meets the mean arrival of the registers of its
# local tree.
dict for {index root} $sram_roots {
  set registers {}
  foreach iterm [register_iterms $root] {
    if {[is_register [$iterm getInst]]} { lappend registers [pin_of $iterm] }
  }
  if {![llength $registers]} { error "cts: no register below [$root getName]" }
  set target [mean_arrival $registers]
  set arrival [get_property [dict get $sram_pins $index] arrival_max_rise]
  set count [pad_count_for $arrival $target]
  dict set pads clk_sram_$index $count
  set line [format "cts: sram %-44s %6.1f ps, its registers %6.1f ps, %d delay buffers" \
    [get_full_name [dict get $sram_pins $index]] $arrival $target $count]
  puts $line
  puts $report $line
}

# Every tap that is not matched at its gate is padded until the mean
# arrival of its registers meets the partitions' registers, estimated as
# their clk_half pins, which clock almost all of them, plus the partition's
# own insertion. A tap whose latest register would then pass the limit is
# held that far below it.
set partition_registers [expr {[mean_arrival [get_pins u_port*/clk_half]] + $partition_clock_insertion}]
set line [format "cts: partition registers estimated at %.1f ps, register limit %.1f ps" $partition_registers $clock_register_limit]
puts $line
puts $report $line
set register_taps {}
set group_pins [dict create]
foreach tap [lsort $taps] {
  if {$tap in $clock_matched_taps || $tap in $clock_unpadded_taps} continue
  set pins [lmap iterm [register_iterms [$block findNet clk_tap_${tap}_net]] {pin_of $iterm}]
  if {![llength $pins]} continue
  lappend register_taps $tap
  dict set group_pins $tap $pins
}
set shifts [dict create]
foreach tap $register_taps {
  set pins [dict get $group_pins $tap]
  set mean [mean_arrival $pins]
  set latest [worst_arrival $pins]
  set tap_input [get_property [get_pins clk_tap_$tap/A] arrival_max_rise]
  if {$mean < $tap_input} {
    error [format "cts: registers of %s read %.1f ps, before their tap's input at %.1f ps" $tap $mean $tap_input]
  }
  set target [expr {min($partition_registers, $clock_register_limit - ($latest - $mean))}]
  set count [pad_count_for $mean $target]
  dict set pads clk_tap_$tap $count
  set shift [expr {$count * $clock_pad_delay}]
  foreach pin $pins { dict set shifts [get_full_name $pin] $shift }
  set line [format "cts: group %-16s %5d registers, mean %6.1f, latest %6.1f, target %6.1f ps, %2d delay buffers, expected mean %6.1f, latest %6.1f ps" \
    $tap [llength $pins] $mean $latest $target $count [expr {$mean + $shift}] [expr {$latest + $shift}]]
  puts $line
  puts $report $line
}

# Each forwarded clock meets the mean arrival at its port registers, by
# delay buffers between its gate and its pin. The half clock's registers
# are inside the partitions, so its target is the mean arrival at their
# clk_half pins plus the partition's own insertion. The quarter clock's are
# the spill registers behind the spill pins, with their taps' pads.
set half_target [expr {[mean_arrival [get_pins u_port*/clk_half]] + $partition_clock_insertion}]
set spill_outputs [get_ports -filter "direction == output" spill_*]
set spill_registers {}
foreach pin [get_pins -of_objects [get_fanin -to $spill_outputs -flat -startpoints_only -only_cells]] {
  if {[get_property $pin lib_pin_name] eq "CLK" && [get_property $pin direction] eq "input"} { lappend spill_registers $pin }
}
if {![llength $spill_registers]} { error "cts: no register drives the spill pins" }
set total 0.0
foreach pin $spill_registers {
  set shift [expr {[dict exists $shifts [get_full_name $pin]] ? [dict get $shifts [get_full_name $pin]] : 0.0}]
  set total [expr {$total + [get_property $pin arrival_max_rise] + $shift}]
}
set qtr_target [expr {$total / [llength $spill_registers]}]
foreach {port target} [list clk_half_out $half_target clk_qtr_out $qtr_target] {
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver $port_net]
  set arrival [get_property [pin_of $driver] arrival_max_rise]
  set gate_net [odb::dbNet_create $block ${port}_gate_net]
  $gate_net setSigType CLOCK
  $driver disconnect
  $driver connect $gate_net
  lassign [center [$driver getInst]] x y
  set inst [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] ${port}_pad]
  $inst setLocation [um [expr {$x + 1.0}]] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $gate_net
  [$inst findITerm Y] connect $port_net
  set count [pad_count_for [expr {$arrival + $clock_pad_delay}] $target]
  dict set pads ${port}_pad $count
  set line [format "cts: %s gate at %.1f ps against %.1f ps at its port registers, %d delay buffers, expected %.1f ps" \
    $port $arrival $target [expr {$count + 1}] [expr {$arrival + ($count + 1) * $clock_pad_delay}]]
  puts $line
  puts $report $line
}

set first_pad $pad_count
dict for {name count} $pads {
  if {$count} { pad_input [[$block findInst $name] findITerm A] $count }
}
puts "cts: [expr {$pad_count - $first_pad}] delay buffers added"

# legalize the trunk and the trees
pad_cells
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
global_connect

# The arrivals after the edits are read in a session of their own, by the
# clock report and the repair stage.
close $report

write_db $level_build/6_cts.odb
