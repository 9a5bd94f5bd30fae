# Floorplan and scan check
#
# Run from the project root:
#   LEVEL=qbm_port DB=build/flow/qbm_port/5_place.odb openroad -exit scripts/check_floorplan.tcl
# VT_LIST, FLOW_HOME and BLOCK_LEFS are as for the flow's stages.

set project_root [pwd]
set level $::env(LEVEL)
set database $::env(DB)
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
read_db $database
read_sdc $project_root/$sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check: $name: pass, $detail"
  } else {
    puts "check: $name: FAIL, $detail"
    incr failures
  }
}

proc layer_index {name} {
  global block
  set layer [[$block getTech] findLayer $name]
  if {$layer eq "NULL"} { error "check: no layer $name" }
  return [$layer getRoutingLevel]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $database, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# outline
set height [expr {[$die dy] / double($dbu)}]
report outline [expr {abs($height - $die_height) < 0.001}] "die height $height um, target $die_height um"

# utilization of the rows that no keep-out covers, by placed cells
set row_area 0.0
set blocked_area 0.0
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
  foreach zone $blockage_boxes {
    lassign $zone x0 y0 x1 y1
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set blocked_area [expr {$blocked_area + $width * double($height) / $dbu / $dbu}]
    }
  }
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
report placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
set free_area [expr {$row_area - $blocked_area}]
set utilization [expr {$cell_area / $free_area}]
report utilization [expr {$utilization <= $place_utilization_limit}] \
  [format "cells %.1f um2 on %.1f um2 of free rows, %.1f%% (limit %.0f%%)" $cell_area $free_area \
    [expr {100 * $utilization}] [expr {100 * $place_utilization_limit}]]

# keep-outs: no cell inside a blockage or a macro halo
set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
set zones {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report keep_outs [expr {![llength $intruders]}] \
  "[llength $zones] zones ([llength [$block getBlockages]] blockages, [llength $macros] macro halos of $halo dbu), [llength $intruders] cells inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# pin sides and layers
set sides [dict create west $west_pin_patterns east $east_pin_patterns]
if {[info exists north_pin_patterns]} { dict set sides north $north_pin_patterns }
if {[info exists south_pin_patterns]} { dict set sides south $south_pin_patterns }
set top_level [layer_index $max_routing_layer]
set misplaced {}
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$term getName]
  set want ""
  dict for {side patterns} $sides {
    if {[matches $name $patterns]} {
      set want $side
      break
    }
  }
  set box [$term getBBox]
  set layer_ok 1
  foreach bpin [$term getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { set layer_ok 0 }
    }
  }
  set have ""
  if {[$box xMin] <= [$die xMin]} {
    set have west
  } elseif {[$box xMax] >= [$die xMax]} {
    set have east
  } elseif {[$box yMax] >= [$die yMax]} {
    set have north
  } elseif {[$box yMin] <= [$die yMin]} {
    set have south
  }
  if {$want eq "" || $have ne $want || !$layer_ok || ![llength [$term getBPins]]} {
    lappend misplaced "$name ($have, wants [expr {$want eq "" ? "no side" : $want}])"
  }
}
report pin_sides [expr {![llength $misplaced]}] \
  "$pin_count pins, [llength $misplaced] off their side or above $max_routing_layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Macro orientation. Partitions face west with R0. In each bank the lower
# macro faces east (MY) and the upper west (R0). Register files face west.
set wrong {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$master eq "fakeram_256x128"} {
    set want [expr {[string match *u_lower* $name] ? "MY" : "R0"}]
  } else {
    set want R0
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {$orient ne $want || !$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name ($orient, wants $want)"
  }
}
set expected_macros [expr {[info exists port_count] ? $port_count + $bank_columns * $bank_rows + 2 : 0}]
report macros [expr {![llength $wrong] && [llength $macros] == $expected_macros}] \
  "[llength $macros] of $expected_macros macros, [llength $wrong] misplaced or turned[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# Scan chains: trace each from its scan_in pin to its scan_out pin.
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}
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

# Find what a net feeds on the chain, through any repair buffers: the scan
# inputs and the output ports that it reaches.
proc chain_loads {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return [list $inputs $ports]
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match {SDFH*} $cell]} { incr scan_flops }
  if {[string match {DFFHQN*} $cell] && ![matches [$inst getName] $scan_excluded]} { lappend plain_flops [$inst getName] }
}
set bits [expr {[info exists scan_port_bits] ? $scan_port_bits : {}}]
if {![llength $bits]} {
  for {set bit 0} {$bit < $scan_chain_count} {incr bit} { lappend bits $bit }
}
set chained 0
set chain_faults {}
set lengths {}
foreach bit $bits {
  set in_term [$block findBTerm "${scan_in_port}\[$bit\]"]
  set out_term [$block findBTerm "${scan_out_port}\[$bit\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    lappend chain_faults "chain $bit has no ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set domains {}
  set ended 0
  while {$net ne "NULL" && $length <= 4 * $scan_chain_limit} {
    lassign [chain_loads $net] inputs ports
    if {[llength $inputs] == 0} {
      set ended [expr {[$out_term getName] in $ports}]
      break
    }
    if {[llength $inputs] > 1} break
    set flop [lindex $inputs 0]
    incr length
    set domain [clock_domain [$flop findITerm CLK]]
    if {$domain ni $domains} { lappend domains $domain }
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  lappend lengths $length
  if {!$ended} { lappend chain_faults "chain $bit does not reach [$out_term getName] after $length flops" }
  if {$length > $scan_chain_limit} { lappend chain_faults "chain $bit has $length flops" }
  if {[llength $domains] != 1} { lappend chain_faults "chain $bit mixes clocks $domains" }
  puts "check: chain $bit: $length flops on $domains"
}
report chain_count [expr {[llength $bits] == $scan_chain_count}] "[llength $bits] chains, target $scan_chain_count"
report chain_lengths [expr {![llength $chain_faults]}] \
  "longest [tcl::mathfunc::max 0 {*}$lengths] of $scan_chain_limit[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}]"
report chain_coverage [expr {$chained == $scan_flops && ![llength $plain_flops]}] \
  "$chained of $scan_flops scan flops chained, [llength $plain_flops] plain flops left"

# routing layers: the settings within the specification's, and no supply
# shape above the top supply layer
set limits [open $project_root/signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $limit_text -> limit_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limit_text -> limit_supply_layer]} {
  error "check: no \[routing\] layers in signoff/$level.limits.toml"
}
set supply_level [layer_index $supply_top_layer]
set high_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set layer [[$shape getBlockVia] getTopLayer]
        if {$layer eq "NULL"} { set layer [[$shape getTechVia] getTopLayer] }
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { incr high_shapes }
    }
  }
}
set layers_ok [expr {[layer_index $max_routing_layer] <= [layer_index $limit_layer] &&
  $supply_level <= [layer_index $limit_supply_layer] && $high_shapes == 0}]
report routing_layers $layers_ok \
  "signals $min_routing_layer to $max_routing_layer (limit $limit_layer), supply up to $supply_top_layer (limit $limit_supply_layer), $high_shapes supply shapes above it"

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
