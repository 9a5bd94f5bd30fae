# Top clock tree

set start $::env(FLOW_BUILD)/$::env(LEVEL)/5_place.odb
set read_constraints 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name]}]
}

# Put a buffer at a point, driven by a net, and return its new output net.
# The trunk is built by hand so that the tree builder never sees it.
proc add_buffer {name master_name x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Place a trunk node. Its x in the settings counts from the spine's west
# edge, which follows the partition's width.
set spine_edge 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qbm_port"} {
    set spine_edge [expr {max($spine_edge, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
if {$spine_edge == 0.0} { error "cts: no partition found" }
proc trunk_point {node} {
  global clock_trunk spine_edge
  foreach {name parent x y cell} $clock_trunk {
    if {$name eq $node} { return [list [expr {$spine_edge + $x}] $y] }
  }
  error "cts: no trunk node $node"
}

# Put buffers in series ahead of one input pin, at its cell.
set pad_count 0
proc pad_input {iterm count} {
  global clock_delay_buffer pad_count
  lassign [center [$iterm getInst]] x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    $iterm disconnect
    set output [add_buffer clk_pad_$pad_count $clock_delay_buffer [expr {$x - 1.0}] $y $net]
    $iterm connect $output
    incr pad_count
  }
}

proc worst_arrival {pins} {
  set worst -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} { error "cts: no clock arrival at [get_full_name $pin]" }
    set worst [expr {max($worst, $arrival)}]
  }
  return $worst
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the register and macro clock pins below a clock net, through
# buffers and clock gates.
proc register_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set output NULL
    if {[string match ICG* $cell]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[is_register $inst] || [$master isBlock]} {
      lappend found $iterm
    }
    if {$output ne "NULL"} { lappend found {*}[register_iterms $output] }
  }
  return $found
}

# Move the groups whose registers the placer spread away from the group's
# fixed place to the centre of those registers, with the rest of the
# group's cells. The legalizer puts them on free sites at the end.
foreach group $clock_moved_groups {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $group/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend registers {*}[register_iterms [[$inst findITerm GCLK] getNet]]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $group/* [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [um $x] [um $y]
    incr moved
  }
  puts [format "cts: %s moved to (%.1f, %.1f) um, the centre of its %d registers, %d cells" $group $x $y [llength $registers] $moved]
}

# take the SRAM clock pins off their nets
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Split the gates whose registers spread over the spine or the bank field.
# Each gate is copied once for every slice of its loads, cut by height with
# equal counts, and every copy takes the original's enable and test pins.
# A copy sits at the middle of its slice and gets a tap of its own, so that
# the tree below each copy spans about one partition's height.
set core_term [$block findBTerm clk_core]
set core_net [$core_term getNet]
set slice_taps {}
set slice_parents [dict create]
set slice_loads [dict create]
set split_nets [dict create]
foreach {label gate_name count parents} $clock_gate_splits {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "cts: no gate $gate_name to split" }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
  set loads [lsort -real -index 2 $loads]
  set slices {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $loads] / $count}]
    set last [expr {($index + 1) * [llength $loads] / $count - 1}]
    lappend slices [lrange $loads $first $last]
  }
  lassign [center $gate] gate_x gate_y
  set kept 0
  set kept_distance 1e30
  set middles {}
  foreach slice $slices {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $slice {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set middle [list [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
    set distance [expr {abs([lindex $middle 0] - $gate_x) + abs([lindex $middle 1] - $gate_y)}]
    if {$distance < $kept_distance} {
      set kept [llength $middles]
      set kept_distance $distance
    }
    lappend middles $middle
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $middles $index] x y
    if {$index == $kept} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$index]
      $copy setLocation [um $x] [um $y]
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set copy_net [odb::dbNet_create $block [$output getName]_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      dict lappend split_nets [$output getName] $copy_net
      foreach load [lindex $slices $index] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    set tap ${label}_$index
    set parent ""
    set parent_distance 1e30
    foreach node $parents {
      lassign [trunk_point $node] node_x node_y
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$distance < $parent_distance} {
        set parent $node
        set parent_distance $distance
      }
    }
    lappend slice_taps $tap
    dict set slice_parents $tap $parent
    dict set slice_loads $tap [list [$copy findITerm CLK]]
    puts [format "cts: %s slice %d, %d loads at (%.1f, %.1f) um on %s, fed from %s" $gate_name $index \
      [llength [lindex $slices $index]] $x $y [[[$copy findITerm GCLK] getNet] getName] $parent]
  }
}

# Sort the loads of the clk_core pin's net into the taps. Every load that is
# not a split gate must belong to exactly one tap. The flops of each group
# and of the clock generator go to a late tap of their own: they feed the
# registers' resets and the gates' enables, and clocked beside the gates they
# ran 500 ps ahead of the registers and missed hold.
set gate_taps [dict create]
set late_taps [dict create]
foreach {tap parent patterns} $clock_taps {
  dict set gate_taps $tap {}
  dict set late_taps ${tap}_late {}
}
set split_iterms [dict create]
dict for {tap iterms} $slice_loads { foreach iterm $iterms { dict set split_iterms $iterm 1 } }
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [dict exists $split_iterms $iterm]} continue
  set name [[$iterm getInst] getName]
  set found {}
  foreach {tap parent patterns} $clock_taps {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $tap
        break
      }
    }
  }
  if {[llength $found] != 1} { error "cts: clk_core load $name matches taps '$found'" }
  if {[is_register [$iterm getInst]]} {
    dict lappend late_taps [lindex $found 0]_late $iterm
  } else {
    dict lappend gate_taps [lindex $found 0] $iterm
  }
}
set tap_loads [dict create]
set tap_parents [dict create]
foreach {tap parent patterns} $clock_taps {
  if {[llength [dict get $gate_taps $tap]]} {
    dict set tap_loads $tap [dict get $gate_taps $tap]
    dict set tap_parents $tap $parent
  }
  if {[llength [dict get $late_taps ${tap}_late]]} {
    dict set tap_loads ${tap}_late [dict get $late_taps ${tap}_late]
    dict set tap_parents ${tap}_late $parent
  }
  if {![llength [dict get $gate_taps $tap]] && ![llength [dict get $late_taps ${tap}_late]]} {
    error "cts: tap $tap has no loads"
  }
}
foreach tap $slice_taps {
  dict set tap_loads $tap [dict get $slice_loads $tap]
  dict set tap_parents $tap [dict get $slice_parents $tap]
}
foreach tap $clock_matched_taps {
  if {![dict exists $tap_loads $tap]} { error "cts: matched tap $tap has no gate" }
}

# build the trunk from the root buffer beside the pin
set pin_box [$core_term getBBox]
set pin_y [expr {[$pin_box yCenter] / double($dbu)}]
foreach iterm [$core_net getITerms] { $iterm disconnect }
set node_net(root) [add_buffer clk_root $clock_root_buffer 3.0 $pin_y $core_net]
foreach {node parent x y cell} $clock_trunk {
  lassign [trunk_point $node] x y
  set node_net($node) [add_buffer clk_trunk_$node $cell $x $y $node_net($parent)]
}

# hang each tap at the middle of its loads
set tap_pins [dict create]
dict for {tap loads} $tap_loads {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads] + 2.0}]
  set y [expr {$sum_y / [llength $loads]}]
  set output [add_buffer clk_tap_$tap $clock_tap_buffer $x $y $node_net([dict get $tap_parents $tap])]
  foreach iterm $loads { $iterm connect $output }
  dict set tap_pins $tap [get_pins -of_objects [get_nets clk_tap_${tap}_net] -filter "direction == input"]
}
puts "cts: [dict size $tap_loads] taps, [llength $slice_taps] of them on split gates, [llength [lsearch -all [dict keys $tap_loads] *_late]] late"

# Pad the given taps at SS until each is within the tolerance of the
# reference tap, or of the latest tap without one. Each early tap gets
# delay buffers ahead of it, as many as fit in its gap and the tolerance at
# the last measured delay of one buffer. A pad never passes the target by
# more than the tolerance, since the latest tap sets the target of the next
# round, so the taps end within one buffer's delay. A tap later than the
# reference keeps its arrival.
set pad_delay 24.0
proc balance_taps {label taps measure {reference ""}} {
  global block pad_delay clock_balance_tolerance
  for {set round 0} {$round < 8} {incr round} {
    set arrivals [dict create]
    foreach tap $taps { dict set arrivals $tap [$measure $tap] }
    set target [expr {$reference eq "" ? [tcl::mathfunc::max {*}[dict values $arrivals]] : [dict get $arrivals $reference]}]
    puts [format "cts: %s round %d, target %.1f ps" $label $round $target]
    dict for {tap arrival} $arrivals { puts [format "cts:   %-10s %6.1f ps" $tap $arrival] }
    set padded {}
    dict for {tap arrival} $arrivals {
      set count [expr {int(($target - $arrival + $clock_balance_tolerance) / $pad_delay)}]
      if {$target - $arrival <= $clock_balance_tolerance || $count < 1} continue
      pad_input [[$block findInst clk_tap_$tap] findITerm A] $count
      lappend padded $tap $count $arrival
    }
    if {![llength $padded]} break
    estimate_parasitics -placement
    set gained 0.0
    set buffers 0
    foreach {tap count before} $padded {
      set gained [expr {$gained + [$measure $tap] - $before}]
      incr buffers $count
    }
    set pad_delay [expr {max(5.0, $gained / $buffers)}]
  }
  return $arrivals
}

# Pad each tap at SS towards its own target, with the same rounds as above.
# The delay buffers go ahead of the instance that the pattern names. Once
# the tree builder has run, the timer reads the register taps up to 250 ps
# early until new cells join the clock nets, and neither estimate_parasitics,
# reading the constraints again nor touching the nets helped. Every tap
# therefore first gets one buffer, which is taken off again where the tap
# then reads late.
proc pad_to_targets {label targets measure {pattern clk_tap_%s}} {
  global block pad_delay clock_balance_tolerance
  dict for {tap target} $targets {
    pad_input [[$block findInst [format $pattern $tap]] findITerm A] 1
  }
  estimate_parasitics -placement
  set removed 0
  dict for {tap target} $targets {
    if {[$measure $tap] - $target > $clock_balance_tolerance} {
      unpad_input [[$block findInst [format $pattern $tap]] findITerm A]
      incr removed
    }
  }
  if {$removed} { estimate_parasitics -placement }
  puts [format "cts: %s, %d of %d taps kept their first buffer" $label [expr {[dict size $targets] - $removed}] [dict size $targets]]
  for {set round 0} {$round < 8} {incr round} {
    puts [format "cts: %s round %d" $label $round]
    set padded {}
    dict for {tap target} $targets {
      set arrival [$measure $tap]
      puts [format "cts:   %-16s %6.1f ps, target %6.1f ps" $tap $arrival $target]
      set count [expr {int(($target - $arrival + $clock_balance_tolerance) / $pad_delay)}]
      if {$target - $arrival <= $clock_balance_tolerance || $count < 1} continue
      pad_input [[$block findInst [format $pattern $tap]] findITerm A] $count
      lappend padded $tap $count $arrival
    }
    if {![llength $padded]} break
    estimate_parasitics -placement
    set gained 0.0
    set buffers 0
    foreach {tap count before} $padded {
      set gained [expr {$gained + [$measure $tap] - $before}]
      incr buffers $count
    }
    set pad_delay [expr {max(5.0, $gained / $buffers)}]
    puts [format "cts: %s round %d, %d delay buffers, %.1f ps each" $label $round $buffers $pad_delay]
  }
}

# Take the last delay buffer off ahead of one input pin.
proc unpad_input {iterm} {
  set net [$iterm getNet]
  set pad NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set pad [$other getInst] }
  }
  if {$pad eq "NULL" || ![string match clk_pad_* [$pad getName]]} { error "cts: no delay buffer ahead of [[$iterm getInst] getName]" }
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $input
}

# Bring the timer up to date after the tree builder, with the constraints
# read again.
proc update_clocks {} {
  global sdc_file
  read_sdc $::env(PROJECT_ROOT)/$sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Balance the taps of the partitions and the forwarded half clock at their
# gates, which set the partitions' clock.
proc tap_arrival {tap} {
  global tap_pins
  return [worst_arrival [dict get $tap_pins $tap]]
}
update_clocks
balance_taps trunk $clock_matched_taps tap_arrival
set report [open $level_build/reports/cts.rpt w]
foreach tap [lsort [dict keys $tap_loads]] {
  set line [format "cts: tap %-16s %6.1f ps" $tap [tap_arrival $tap]]
  puts $line
  puts $report $line
}
set trunk_arrivals [dict create]
foreach tap $clock_matched_taps { dict set trunk_arrivals $tap [tap_arrival $tap] }
set matched [dict values $trunk_arrivals]
set line [format "cts: matched taps within %.1f ps with %d delay buffers" \
  [expr {[tcl::mathfunc::max {*}$matched] - [tcl::mathfunc::min {*}$matched]}] $pad_count]
puts $line
puts $report $line

# Build the local trees below the gates of the register groups, and those
# of pclk and clk_thru. The trunk and the gates that drive partition or
# port pins stay out of the list, so the tree builder leaves them alone.
proc gated_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend nets {*}[gated_nets $output] }
  }
  return $nets
}
set local_nets {}
foreach inst [$block getInsts] {
  if {![string match u_cg_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  set partition 0
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set partition 1 }
  }
  if {!$partition} { lappend local_nets {*}[gated_nets $output] }
}
foreach port {pclk clk_thru} {
  lappend local_nets [[[$block findBTerm $port] getNet] getName]
}
puts "cts: local trees on [llength $local_nets] nets"
clock_tree_synthesis -clk_nets [join $local_nets] -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on its own register tree: a buffer beside the
# pin takes the input of the leaf buffer that has a register nearest to
# the pin, so that the macro clocks at the level of the registers. A macro
# pin on the leaf net itself took over 500 ps more than its registers.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: net [$net getName] has no driver"
}

proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
    } elseif {[is_register $inst]} {
      set registers 1
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}
set sram_buffers 0
foreach pair $sram_clocks {
  lassign $pair iterm net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set best NULL
  set best_distance 1e30
  set nets [list $net]
  if {[dict exists $split_nets [$net getName]]} { lappend nets {*}[dict get $split_nets [$net getName]] }
  foreach leaf [concat {*}[lmap tree $nets {leaf_nets $tree}]] {
    foreach load [$leaf getITerms] {
      if {![$load isInputSignal]} continue
      lassign [center [$load getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} { error "cts: no register leaf below [$net getName] for [[$iterm getInst] getName]" }
  set leaf_driver [[driver $best] getInst]
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.5 : -1.5}]
    set output [add_buffer clk_sram_$sram_buffers $clock_tap_buffer [expr {$pin_x + $side}] $pin_y $parent]
    $iterm connect $output
    incr sram_buffers
    set way "a buffer on [$parent getName]"
  } else {
    $iterm connect $best
    set way [$best getName]
  }
  puts [format "cts: %s/%s on %s, leaf register %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $way $best_distance]
}
estimate_parasitics -placement

update_clocks
foreach tap $clock_matched_taps {
  set drift [expr {[tap_arrival $tap] - [dict get $trunk_arrivals $tap]}]
  if {abs($drift) > 10.0} {
    error [format "cts: tap %s reads %.1f ps off its arrival before the local trees, the timer is stale" $tap $drift]
  }
}

# Pad every tap that is not matched at its gate until the mean arrival of
# its registers meets the partitions' registers, estimated as their clock
# pins plus the partition's own insertion. A tap whose latest register would
# then pass the limit is held that far below it, and a tap that is already
# later keeps its arrival.
set partition_registers 0.0
set partition_core_pins [get_pins u_port*/clk_core]
foreach pin $partition_core_pins {
  set partition_registers [expr {$partition_registers + [get_property $pin arrival_max_rise]}]
}
set partition_registers [expr {$partition_registers / [llength $partition_core_pins] + $partition_clock_insertion}]
set register_taps {}
set group_pins [dict create]
foreach tap [lsort [dict keys $tap_loads]] {
  if {$tap in $clock_matched_taps || $tap in $clock_unpadded_taps} continue
  set pins [lmap iterm [register_iterms [$block findNet clk_tap_${tap}_net]] {pin_of $iterm}]
  if {![llength $pins]} continue
  lappend register_taps $tap
  dict set group_pins $tap $pins
}
proc group_arrival {tap} {
  global group_pins
  set total 0.0
  set pins [dict get $group_pins $tap]
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
proc group_latest {tap} {
  global group_pins
  return [worst_arrival [dict get $group_pins $tap]]
}
set targets [dict create]
foreach tap $register_taps {
  set spread [expr {[group_latest $tap] - [group_arrival $tap]}]
  dict set targets $tap [expr {min($partition_registers, $clock_register_limit - $spread)}]
}
set line [format "cts: partition registers estimated at %.1f ps, register limit %.1f ps" $partition_registers $clock_register_limit]
puts $line
puts $report $line
pad_to_targets registers $targets group_arrival
foreach tap $register_taps {
  set tap_input [get_property [get_pins clk_tap_$tap/A] arrival_max_rise]
  if {[group_arrival $tap] < $tap_input} {
    error [format "cts: registers of %s read %.1f ps, before their tap's input at %.1f ps" $tap [group_arrival $tap] $tap_input]
  }
  set line [format "cts: group %-16s %5d registers, mean %6.1f ps, latest %6.1f ps, target %6.1f ps" $tap \
    [llength [dict get $group_pins $tap]] [group_arrival $tap] [group_latest $tap] [dict get $targets $tap]]
  puts $line
  puts $report $line
}

# Match each forwarded clock to the mean arrival at its port registers, by
# delay buffers between its gate and its pin. The half clock's registers are
# inside the partitions, so its target is the mean arrival at their
# clk_half pins plus the partition's own insertion. The quarter clock's are
# the spill registers behind the spill pins.
set partition_pins [get_pins u_port*/clk_half]
set total 0.0
foreach pin $partition_pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
set half_target [expr {$total / [llength $partition_pins] + $partition_clock_insertion}]
set spill_outputs [get_ports -filter "direction == output" spill_*]
set spill_registers {}
foreach pin [get_pins -of_objects [get_fanin -to $spill_outputs -flat -startpoints_only -only_cells]] {
  if {[get_property $pin lib_pin_name] eq "CLK" && [get_property $pin direction] eq "input"} { lappend spill_registers $pin }
}
if {![llength $spill_registers]} { error "cts: no register drives the spill pins" }
set total 0.0
foreach pin $spill_registers { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
set qtr_target [expr {$total / [llength $spill_registers]}]

set forward_targets [dict create clk_half_out $half_target clk_qtr_out $qtr_target]
dict for {port target} $forward_targets {
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver $port_net]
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
}
update_clocks
proc forward_arrival {port} {
  return [get_property [get_pins ${port}_pad/Y] arrival_max_rise]
}
set first_pad $pad_count
pad_to_targets forwarded $forward_targets forward_arrival %s_pad
dict for {port target} $forward_targets {
  set line [format "cts: %s %.1f ps at its pin against %.1f ps at its port registers" $port [forward_arrival $port] $target]
  puts $line
  puts $report $line
}
puts "cts: [expr {$pad_count - $first_pad}] delay buffers on the forwarded clocks"

# legalize the trunk and the trees
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the partitions' clock pins and the mean arrival of every clock at
# SS, with the SDC read again so that the port budgets follow the tree.
read_sdc $::env(PROJECT_ROOT)/$sdc_file
foreach clock {clk_core clk_half} {
  set arrivals {}
  foreach pin [get_pins u_port*/$clock] { lappend arrivals [get_property $pin arrival_max_rise] }
  set line [format "cts: partition %s pins from %.1f to %.1f ps" $clock [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
  puts $line
  puts $report $line
}
foreach clock {clk_core clk_half clk_qtr clk_thru pclk} {
  set line [format "cts: %s mean register arrival %.1f ps" $clock [mean_clock_arrival $clock]]
  puts $line
  puts $report $line
}
close $report
report_clock_skew >> $level_build/reports/cts.rpt
report_checks -path_delay max -group_path_count 5 > $level_build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $level_build/reports/cts_paths.rpt
set line [format "cts: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps at SS" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $line
set handle [open $level_build/reports/cts.rpt a]
puts $handle $line
close $handle

write_db $level_build/6_cts.odb
