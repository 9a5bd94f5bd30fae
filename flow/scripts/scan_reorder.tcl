# Scan chain order by clock leaf

# Registers on one leaf net of the tree clock together, while two leaves,
# most of all behind different clock gates, can differ by 30 ps at FF once
# the derates are in. Nearly every step of a chain stitched by location
# before the tree crossed leaves and needed hold buffers (4,914 in
# route-port-4). The chains are therefore reordered on the built tree: the
# registers of a leaf follow each other, the leaves keep the order in which
# the chain first met them, and each chain keeps its first and last register,
# so its ports, length and clock domain stay as stitched.
proc scan_chain_heads {block} {
  set heads {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set driver [[$scan_in getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [[$driver getInst] findITerm SI] ne "NULL"} continue
    lappend heads $inst
  }
  return $heads
}

proc scan_chain_from {head} {
  set chain [list $head]
  set inst $head
  while {1} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} break
    set next ""
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set inst $next
    if {[llength $chain] > 100000} { error "scan_reorder: chain from [$head getName] does not end" }
  }
  return $chain
}

# the net that feeds a leaf's buffer or clock gate, or the leaf itself
proc clock_parent {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} { return $leaf }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
  }
  return $leaf
}

# Order items {x y ...} by nearest neighbour from a point.
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item x y
  }
  return $order
}

# Reverse runs of a path {x y inst leaf} between two steps across leaves
# while that shortens it. Each run keeps its own steps, so the count of
# steps across leaves does not grow.
proc step_length {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc path_cuts {path} {
  set cuts {}
  for {set i 1} {$i < [llength $path] - 2} {incr i} {
    if {[lindex $path $i 3] ne [lindex $path [expr {$i + 1}] 3]} { lappend cuts $i }
  }
  return $cuts
}

proc shorten_path {path} {
  for {set sweep 0} {$sweep < 20} {incr sweep} {
    set changed 0
    set cuts [path_cuts $path]
    for {set first 0} {$first < [llength $cuts]} {incr first} {
      set i [lindex $cuts $first]
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      foreach j [lrange $cuts [expr {$first + 1}] end] {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[step_length $a $c] + [step_length $b $d] < [step_length $a $b] + [step_length $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set cuts [path_cuts $path]
          set b [lindex $path [expr {$i + 1}]]
          incr changed
        }
      }
    }
    if {!$changed} break
  }
  return $path
}

proc chain_length {chain} {
  set length 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [[lindex $chain [expr {$i - 1}]] getLocation] x0 y0
    lassign [[lindex $chain $i] getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc leaf_steps {chain} {
  set steps 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set before [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]
    set here [[[lindex $chain $i] findITerm CLK] getNet]
    if {$before ne $here} { incr steps }
  }
  return $steps
}

proc reorder_scan_chains {block} {
  set total_before 0
  set total_after 0
  set count 0
  set length_before 0
  set length_after 0
  foreach head [scan_chain_heads $block] {
    set chain [scan_chain_from $head]
    if {[llength $chain] < 4} continue
    incr count
    incr total_before [leaf_steps $chain]
    incr length_before [chain_length $chain]

    # Visit the leaves by nearest neighbour from the chain's first register,
    # and each leaf's registers the same way. Then reverse any run between
    # two steps across leaves that shortens the chain. Grouping the leaves
    # of one parent as well cut the hold buffers from 1,627 to 877, but made
    # the chains 60% longer, and global route overflowed.
    set leaves {}
    foreach inst [lrange $chain 1 end-1] {
      lassign [$inst getLocation] x y
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
    }
    set groups {}
    dict for {leaf registers} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach register $registers {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
      }
      lappend groups [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}] $registers]
    }
    lassign [[lindex $chain 0] getLocation] x y
    set path [list [list $x $y [lindex $chain 0] ""]]
    foreach group [nearest_order $groups $x $y] {
      foreach register [nearest_order [lindex $group 2] $x $y] {
        lassign $register x y inst
        lappend path [list $x $y $inst [[$inst findITerm CLK] getNet]]
      }
    }
    lassign [[lindex $chain end] getLocation] x y
    lappend path [list $x $y [lindex $chain end] ""]
    set path [shorten_path $path]
    set order [lmap step $path {lindex $step 2}]

    # stitch again in the new order
    foreach inst [lrange $order 1 end] { [$inst findITerm SI] disconnect }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [[lindex $order [expr {$i - 1}]] findITerm QN]
      [[lindex $order $i] findITerm SI] connect [$previous getNet]
    }
    set check [scan_chain_from $head]
    if {[llength $check] != [llength $chain] || [lindex $check end] ne [lindex $chain end]} {
      error "scan_reorder: chain from [$head getName] has [llength $check] registers after reordering, [llength $chain] before"
    }
    incr total_after [leaf_steps $check]
    incr length_after [chain_length $check]
  }
  set units [$block getDbUnitsPerMicron]
  puts [format "scan_reorder: %d chains, steps between clock leaves %d before, %d after, length %.0f um before, %.0f um after" \
    $count $total_before $total_after [expr {$length_before / double($units)}] [expr {$length_after / double($units)}]]
}
