# Scan insertion

set start $::env(FLOW_BUILD)/$::env(LEVEL)/3_pdn.odb
set read_constraints 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set db [ord::get_db]

# map every clock source pin or port to its clock
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the first pin or port that the SDC names as a clock source.
proc clock_domain {iterm} {
  global clock_of
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[dict exists $clock_of [$bterm getName]]} { return [dict get $clock_of [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $clock_of $pin_name]} { return [dict get $clock_of $pin_name] }
    set cell [[$inst getMaster] getName]
    if {[string match {ICG*} $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc net_of_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap each plain flop for its scan twin in place and join its supply pins.
# SDFH has only QN, like the DFFHQN that synthesis used, so the logic is
# unchanged.
set scan_enable [net_of_port $scan_enable_port]
set domains [dict create]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} continue
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} { error "scan: no clock reaches $name" }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  # keep a flop that the floorplan fixed where it was
  if {$status in {FIRM LOCKED}} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  [$twin findITerm SE] connect $scan_enable
  dict lappend domains $domain $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept kept out"

# Join the test pin of every clock gate that synthesis added to scan_en, so
# that in shift every gated register shifts. Synthesis ties those pins low.
# The clock groups' own gates take test_mode in the RTL and are left alone.
set joined 0
set left {}
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} { error "scan: [$inst getName] has no net on SE" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {TIELO*} [[[$driver getInst] getMaster] getName]]} {
    lappend left [$inst getName]
    continue
  }
  if {[string match {u_cg_*} [$inst getName]] || [string match {u_clock_gen/*} [$inst getName]]} {
    error "scan: the clock group gate [$inst getName] has SE tied low"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
}
puts "scan: $joined clock gates from synthesis joined to $scan_enable_port, [llength $left] others left as wired"
dict for {domain names} $domains {
  puts "scan: $domain has [llength $names] flops"
}

# Give every domain its share of the chains, at least enough to keep each
# under the limit. A domain named in scan_domain_bits takes exactly those
# ports, since the SDC times them on its clock.
set scan_ports {}
foreach term [$block getBTerms] {
  if {[regexp "^${scan_in_port}\\\[(\\d+)\\\]$" [$term getName] -> bit]} { lappend scan_ports $bit }
}
set scan_ports [lsort -integer $scan_ports]
if {[info exists scan_port_bits]} { set scan_ports $scan_port_bits }
if {[llength $scan_ports] != $scan_chain_count} {
  error "scan: [llength $scan_ports] scan ports for $scan_chain_count chains"
}
set fixed [expr {[info exists scan_domain_bits] ? $scan_domain_bits : {}}]
set shares [dict create]
set used 0
dict for {domain names} $domains {
  set count [expr {int(ceil([llength $names] / double($scan_chain_limit)))}]
  if {[dict exists $fixed $domain]} {
    set given [llength [dict get $fixed $domain]]
    if {$count > $given} { error "scan: $domain needs $count chains and has $given ports" }
    set count $given
  }
  dict set shares $domain $count
  incr used $count
}
if {$used > $scan_chain_count} { error "scan: $used chains needed, $scan_chain_count ports" }
while {$used < $scan_chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain names} $domains {
    if {[dict exists $fixed $domain]} continue
    set length [expr {[llength $names] / double([dict get $shares $domain])}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr used
}

# Place the cells before stitching, so that the chains can follow them. This
# is the level's global placement: the place stage only buffers, repairs and
# legalizes.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
pad_cells

# A level's place_keepouts are hard blockages for this placement alone. The
# cells already placed inside one (the floorplan's port buffers) are held
# FIRM through it, and the blockages are taken away after it, so that
# legalization and repair may still put a buffer there.
set keepouts {}
set keepout_held {}
if {[info exists place_keepouts]} {
  set keepout_dbu [$block getDbUnitsPerMicron]
  foreach box $place_keepouts {
    lassign [lmap value $box {expr {int(round($value * $keepout_dbu))}}] x0 y0 x1 y1
    lappend keepouts [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set bbox [$inst getBBox]
      if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
        $inst setPlacementStatus FIRM
        lappend keepout_held $inst
      }
    }
  }
  puts "scan: [llength $keepouts] placement keep-outs, [llength $keepout_held] placed cells held inside them"
}
global_placement {*}$place_modes -density $place_density -skip_io
foreach inst $keepout_held { $inst setPlacementStatus PLACED }
foreach blockage $keepouts { odb::dbBlockage_destroy $blockage }

# Move the clock groups that serve registers spread by the placer to the
# centre of those registers now, before the place stage buffers their
# nets. Moved only at the tree stage, the group kept the buffer chains
# that placement had laid to its fixed place, and the reset from the clock
# generator ran to the north band and back (groute-top-16).
if {[info exists clock_moved_groups]} {
  set dbu [$block getDbUnitsPerMicron]
  source $::env(PROJECT_ROOT)/flow/scripts/top_clock_edit.tcl
  foreach group $clock_moved_groups {
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match $group/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend registers {*}[register_iterms [[$inst findITerm GCLK] getNet]]
      }
    }
    if {![llength $registers]} { error "scan: $group has no registers behind its gates" }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    foreach inst [$block getInsts] {
      if {![string match $group/* [$inst getName]]} continue
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    }
    puts [format "scan: %s moved to (%.1f, %.1f) um, the centre of its %d registers" $group $x $y [llength $registers]]
  }
}

# Draw the free logic of the listed groups to the fixed flops and gates
# that it serves. The forwarded clocks' group has its reset flops in the
# west strip and its quarter gate at the south pin, and the placer left
# the gate between two of those reset flops near the clock generator, so
# that the path ran 175 um out through the stack's middle channel, where
# no buffer can stand, and back (-119.8 ps at global route).
if {[info exists clock_local_groups]} {
  foreach group $clock_local_groups {
    set anchors [dict create]
    foreach inst [$block getInsts] {
      if {[string match $group/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} { dict set anchors $inst 1 }
    }
    set moved 0
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach inst [$block getInsts] {
        if {![string match $group/* [$inst getName]] || [dict exists $anchors $inst]} continue
        set points {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $anchors $neighbour]} { lappend points [$neighbour getLocation] }
          }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
        dict set anchors $inst 1
        incr moved
      }
    }
    puts "scan: $moved cells of $group moved to the flops and gates they serve"
  }
}

source $::env(PROJECT_ROOT)/flow/scripts/band_fence.tcl

# Cut each domain into bands from north to south, one a chain. A chain runs
# away from the side of the scan ports (scan_port_side) along the upper half
# of its band and back along the lower half, so it starts and ends on that
# side. In func the last flop still drives scan_out within the test pins'
# budget of 10% of a cycle, and a chain that ended across the die missed it
# by 363 ps (place-top-12).
#
# The tree skews gated groups against each other by tens of ps, and every
# step of a chain between two groups can need a hold buffer. So within each
# column of scan_group_span um along the path, the flops behind one clock
# gate follow each other. The narrow column keeps the detours short, since
# grouping a whole band made the chains more than twice as long and crowded
# the horizontal layers.
set dbu [$block getDbUnitsPerMicron]
set chains {}
dict for {domain names} $domains {
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend cells [list $name $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
  set cells [lsort -real -decreasing -index 2 $cells]
  set count [dict get $shares $domain]
  set size [expr {int(ceil([llength $cells] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    set band [lrange $cells [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set away [expr {$scan_port_side eq "east" ? "-decreasing" : "-increasing"}]
    set back [expr {$scan_port_side eq "east" ? "-increasing" : "-decreasing"}]
    set outward [lsort -real $away -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -real $back -index 1 [lrange $band $half end]]
    set order {}
    foreach side [list $outward $inward] {
      set column ""
      set groups [dict create]
      foreach cell $side {
        set here [expr {int([lindex $cell 1] / ($scan_group_span * $dbu))}]
        if {$here ne $column} {
          lappend order {*}[concat {*}[dict values $groups]]
          set groups [dict create]
          set column $here
        }
        dict lappend groups [lindex $cell 3] [lindex $cell 0]
      }
      lappend order {*}[concat {*}[dict values $groups]]
    }
    set top_y [lindex [lindex $band 0] 2]
    lappend chains [list $top_y $domain $order]
  }
}
set chains [lsort -real -decreasing -index 0 $chains]

# Take the free ports in the same north to south order as the chains.
set reserved [concat {*}[dict values $fixed]]
set ordered_ports {}
foreach bit $scan_ports {
  if {$bit in $reserved} continue
  set term [$block findBTerm "${scan_in_port}\[$bit\]"]
  lappend ordered_ports [list $bit [[$term getBBox] yMin] [[$term getBBox] xMin]]
}
set ordered_ports [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ordered_ports]]
set assignments {}
foreach chain $chains {
  set domain [lindex $chain 1]
  if {[dict exists $fixed $domain]} {
    set bits [dict get $fixed $domain]
    lappend assignments $chain [lindex $bits 0]
    dict set fixed $domain [lrange $bits 1 end]
  } else {
    lappend assignments $chain [lindex [lindex $ordered_ports 0] 0]
    set ordered_ports [lrange $ordered_ports 1 end]
  }
}

# Stitch. The first flop takes scan_in, each next one the previous QN, so the
# data inverts at every stage. The last QN drives scan_out.
set report [open $level_build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-40s %s" port domain flops first last]
foreach {chain bit} $assignments {
  lassign $chain top_y domain order
  set previous [net_of_port "${scan_in_port}\[$bit\]"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan_out"]
    }
    set previous [$output getNet]
  }
  # Remove the buffer that synthesis left on the tied output. Placed with
  # nothing to pull it, it sat across the die from both its flop and its
  # port. The place stage buffers the port again.
  set out_term [$block findBTerm "${scan_out_port}\[$bit\]"]
  set out_net [$out_term getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {$out_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  $out_term connect $previous
  puts [format "scan: chain %2d  %-9s %5d flops" $bit $domain [llength $order]]
  puts $report [format "%-6s %-10s %7d  %-40s %s" $bit $domain [llength $order] [lindex $order 0] [lindex $order end]]
}
close $report

# remove the tie cells that held scan_out low
foreach inst [$block getInsts] {
  if {![string match {TIE*} [[$inst getMaster] getName]]} continue
  set net "NULL"
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  if {$net eq "NULL"} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

write_db $level_build/4_scan.odb
