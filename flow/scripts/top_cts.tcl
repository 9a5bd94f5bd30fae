# Top clock tree

set start $::env(FLOW_BUILD)/$::env(LEVEL)/5_place.odb
set read_constraints 1
set corners [list $::env(CORNER)]
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

source $::env(PROJECT_ROOT)/flow/scripts/top_clock_edit.tcl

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

# Split the synthesized gates whose registers the placer spread. Each gate
# gets a copy for every span of its loads along the longer side, with equal
# counts, at the middle of those loads. Unsplit, a gate of about 150
# registers over 100 to 300 um built a tree of its own, and the group's
# tree then delayed every other branch to meet it.
set synthesized_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_cg_* [$inst getName]]} {
    lappend synthesized_gates $inst
  }
}
set split_count 0
set copy_count 0
foreach gate $synthesized_gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {int(ceil(max($span_x, $span_y) / $clock_gate_span))}]
  set count [expr {min($count, [llength $loads] / $clock_gate_min_loads)}]
  if {$count < 2} continue
  set loads [lsort -real -index [expr {$span_y >= $span_x ? 2 : 1}] $loads]
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $loads [expr {$index * [llength $loads] / $count}] [expr {($index + 1) * [llength $loads] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $slice {lindex $load 1}]] / [llength $slice]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $slice {lindex $load 2}]] / [llength $slice]}]
    if {$index == 0} {
      $gate setLocation [um $x] [um $y]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
    $copy setLocation [um $x] [um $y]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set copy_net [odb::dbNet_create $block [$output getName]_part$index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $slice {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy_net
    }
    incr copy_count
  }
  incr split_count
}
puts "cts: $split_count of [llength $synthesized_gates] synthesized gates split by [format %.0f $clock_gate_span] um, $copy_count copies"

# Split the gates whose registers spread over the spine, the bank field or
# the whole die. The loads of each gate are grouped around as many centres
# as it has copies, each load weighted by the registers below it, starting
# from slices of equal weight by height, and every copy takes the
# original's enable and test pins. Each copy, the original included, sits
# at the middle of its loads and gets a tap of its own. Slices by height
# alone ran across the die's width where the placer had spread the
# estimator, and the original gate stayed at its group, 380 um from some
# of its loads.
set core_term [$block findBTerm clk_core]
set core_net [$core_term getNet]
set slice_taps {}
set slice_parents [dict create]
set slice_loads [dict create]
set split_nets [dict create]

proc load_middles {slices} {
  set middles {}
  foreach slice $slices {
    set sum_x 0.0
    set sum_y 0.0
    set weights 0
    foreach load $slice {
      set sum_x [expr {$sum_x + [lindex $load 1] * [lindex $load 3]}]
      set sum_y [expr {$sum_y + [lindex $load 2] * [lindex $load 3]}]
      incr weights [lindex $load 3]
    }
    lappend middles [list [expr {$sum_x / $weights}] [expr {$sum_y / $weights}]]
  }
  return $middles
}

foreach {label gate_name count parents} $clock_gate_splits {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "cts: no gate $gate_name to split" }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set weight 1
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set weight [llength [register_iterms [[[$iterm getInst] findITerm GCLK] getNet]]]
    }
    lappend loads [list $iterm $x $y $weight]
  }
  set loads [lsort -real -index 2 $loads]
  set total [tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]]
  set slices [lrepeat $count {}]
  set below 0
  foreach load $loads {
    set index [expr {min($count - 1, int($below * $count / $total))}]
    lset slices $index [concat [lindex $slices $index] [list $load]]
    incr below [lindex $load 3]
  }

  # move each load to its nearest middle until the groups settle
  for {set pass 0} {$pass < $clock_split_passes} {incr pass} {
    set middles [load_middles $slices]
    set groups [lrepeat $count {}]
    foreach load $loads {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $middles $index] x y
        set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    if {[lsearch -exact [lmap group $groups {llength $group}] 0] >= 0} break
    set slices $groups
  }
  set middles [load_middles $slices]
  set kept 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $middles $index] x y
    if {$index == $kept} {
      set copy $gate
      $gate setPlacementStatus PLACED
      $gate setLocation [um $x] [um $y]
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

# Legalize the moved groups and the gate copies before the taps and drive
# buffers are hung beside them. Left to the legalizer at the end, with the
# cells of each moved group still at one point, a gate's tap and drive
# buffer ended up to 69 um apart (cts-top-18).
pad_cells
detailed_placement -max_displacement $place_max_displacement
puts "cts: gates legalized before the taps are hung"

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
set node_net(pin) $core_net
set node_net(root) [add_buffer clk_root $clock_root_buffer 3.0 $pin_y $core_net]
foreach {node parent x y cell} $clock_trunk {
  lassign [trunk_point $node] x y
  set node_net($node) [add_buffer clk_trunk_$node $cell $x $y $node_net($parent)]
}

# Hang each tap at the middle of its loads. The loads of a direct tap go
# on the trunk node's net themselves and are padded one by one.
set tap_pins [dict create]
set direct_loads [dict create]
dict for {tap loads} $tap_loads {
  if {$tap in $clock_direct_taps} {
    foreach iterm $loads { $iterm connect $node_net([dict get $tap_parents $tap]) }
    dict set direct_loads $tap $loads
    dict set tap_pins $tap [lmap iterm $loads {pin_of $iterm}]
    continue
  }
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
puts "cts: [dict size $tap_loads] taps, [llength $slice_taps] of them on split gates, [llength [lsearch -all [dict keys $tap_loads] *_late]] late, [dict size $direct_loads] direct"

# Drive each partition clock pin from a buffer beside its gate. The
# partition's clk_half pin takes 18.3 fF, and an ICGx1 alone brought it to
# 472 to 490 ps against 354 to 372 ps at the clk_core pins (cts-top-14).
set port_drives 0
foreach inst [$block getInsts] {
  if {![string match u_cg_port* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  lassign [center $inst] x y
  set drive [add_buffer clk_port_drive_$port_drives $clock_drive_buffer [expr {$x + 1.5}] $y $output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $drive
  }
  incr port_drives
}
puts "cts: $port_drives partition clock pins driven by buffers"

# Pad the given taps at SS until each is within the tolerance of the
# reference tap, or of the latest tap without one. Each early tap gets
# delay buffers ahead of it, as many as fit in its gap and the tolerance at
# the last measured delay of one buffer, so the taps end within one
# buffer's delay. A tap later than the reference keeps its arrival.
# The target is fixed in the first round. Taken afresh each round, it
# followed the forwarded half clock's tap, which its eight pads had taken
# 14 ps past the latest partition, and six of the eight partitions were
# padded after it (cts-top-20).
set pad_delay $clock_pad_delay
proc balance_taps {label taps measure {reference ""}} {
  global block pad_delay clock_balance_tolerance direct_loads
  for {set round 0} {$round < 8} {incr round} {
    set arrivals [dict create]
    foreach tap $taps { dict set arrivals $tap [$measure $tap] }
    if {$round == 0} {
      set target [expr {$reference eq "" ? [tcl::mathfunc::max {*}[dict values $arrivals]] : [dict get $arrivals $reference]}]
    }
    puts [format "cts: %s round %d, target %.1f ps" $label $round $target]
    dict for {tap arrival} $arrivals { puts [format "cts:   %-10s %6.1f ps" $tap $arrival] }
    set padded {}
    dict for {tap arrival} $arrivals {
      set count [expr {int(($target - $arrival + $clock_balance_tolerance) / $pad_delay)}]
      if {$target - $arrival <= $clock_balance_tolerance || $count < 1} continue
      if {[dict exists $direct_loads $tap]} {
        foreach iterm [dict get $direct_loads $tap] { pad_input $iterm $count }
      } else {
        pad_input [[$block findInst clk_tap_$tap] findITerm A] $count
      }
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
set drive_nets [dict create]
set group_gates {}
foreach inst [$block getInsts] {
  if {[string match u_cg_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { lappend group_gates $inst }
}
foreach inst $group_gates {
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] || [string match u_cg_port* [$inst getName]]} continue

  # Drive the local tree from a buffer beside the gate. The ICGx1 alone
  # drove its wire to the tree's first buffers with 156 to 256 ps of slew.
  lassign [center $inst] x y
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set drive [add_buffer clk_drive_[llength [dict keys $drive_nets]] $clock_drive_buffer [expr {$x + 1.5}] $y $output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $drive
  }
  dict set drive_nets [$output getName] $drive
  lappend local_nets {*}[gated_nets $drive]
}
foreach port {pclk clk_thru} {
  lappend local_nets [[[$block findBTerm $port] getNet] getName]
}
puts "cts: local trees on [llength $local_nets] nets"

# Legalize the trunk, taps, gates and drive buffers, and hold them where
# they land, so that the pads and the tree buffers are legalized around
# them. They stay FIRM in the stage's database.
pad_cells
detailed_placement -max_displacement $place_max_displacement
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(root|trunk_|tap_|drive_|port_drive_)} $name]
      || ([string match u_cg_* $name] && [string match ICG* [[$inst getMaster] getName]])} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "cts: $held trunk, tap, gate and drive cells held in place"

clock_tree_synthesis -clk_nets [join $local_nets] -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none {*}$clock_tree_options

# Hang each SRAM clock pin on the local tree that was built for its gate:
# a buffer beside the pin, driven by the drive buffer of the nearest copy
# of that gate, is later padded to the mean arrival of that tree's
# registers. A buffer on the leaf net nearest the pin reached northern
# banks from bank registers up to 101 um away.

set sram_index 0
foreach pair $sram_clocks {
  lassign $pair iterm net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set gate_nets [list [$net getName]]
  if {[dict exists $split_nets [$net getName]]} {
    lappend gate_nets {*}[lmap copy [dict get $split_nets [$net getName]] {$copy getName}]
  }
  set best NULL
  set best_distance 1e30
  foreach name $gate_nets {
    if {![dict exists $drive_nets $name]} { error "cts: SRAM clock net $name has no local tree" }
    set drive [dict get $drive_nets $name]
    lassign [center [[driver $drive] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $drive
      set best_distance $distance
    }
  }
  set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.5 : -1.5}]
  set output [add_buffer clk_sram_$sram_index $clock_tap_buffer [expr {$pin_x + $side}] $pin_y $best]
  $iterm connect $output
  puts [format "cts: %s/%s on %s, %.1f um from its drive buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] $best_distance]
  incr sram_index
}
close $report

write_db $level_build/6_1_trees.odb
