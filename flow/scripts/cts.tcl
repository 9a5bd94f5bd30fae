# Clock tree

set start $::env(FLOW_BUILD)/$::env(LEVEL)/5_place.odb
set read_constraints 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# Move the clock gates to LVT. Synthesis leaves every gate ICGx1 RVT, and
# repair never sizes them, since ICG* is kept out of it.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $clock_gate_cell
  }
}

# build the trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Let each clock gate drive the first branches of its own tree. The tree
# builder puts a root buffer under every gate that only feeds two to four
# branch buffers, 28 to 35 ps on each gated register (cts-port-10), so the
# root is taken out and the gate is sized up to carry its load. Estimate the
# parasitics again after these edits, since insert_buffer stops with EST-0104
# on a netlist changed in the database.
set collapsed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} continue
  set below [[$root findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm getInst] eq $root} continue
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
  replace_cell [$inst getName] $clock_gate_drive_cell
  incr collapsed
}
puts "cts: $collapsed clock gates drive their first branches"
estimate_parasitics -placement

# Buffer each clock pin where it enters. The tree's own roots stand at the
# middle of their sinks, about 100 um from the east pins, and the top's
# driver on that wire took 44 to 64 ps to the first buffer, which lost 20 ps
# more to its input slew of 105 ps (cts-port-10).
foreach clock {clk_core clk_half} {
  set term [$block findBTerm $clock]
  set location [list [expr {[[$term getBBox] xCenter] / 1000.0 - 1.0}] \
    [expr {[[$term getBBox] yCenter] / 1000.0}]]
  insert_buffer -net [get_nets [[$term getNet] getName]] -buffer_cell $clock_root_buffer \
    -location $location -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin_net
}
estimate_parasitics -placement

# Balance the two trees at SS. The gearbox crosses between clk_half and
# clk_core at their true edges, so the registers of both must clock together.
# The earlier tree gets delay buffers at its root, next to its pin, until the
# mean arrivals meet within the tolerance.
#
# mean_clock_arrival comes with the SDC, which sources the sign-off's
# sdc.tcl for its port budgets, so this stage must read the SDC on load. It
# gives the mean over the clock's register clock pins, clock gates left out,
# of the midpoint between early and late arrival, at the one corner loaded.
set gap [expr {[mean_clock_arrival clk_half] - [mean_clock_arrival clk_core]}]
puts [format "cts: clk_half mean arrival %+.1f ps from clk_core's" $gap]
set early [expr {$gap > 0 ? "clk_core" : "clk_half"}]
set early_term [$block findBTerm $early]
set pin_x [[$early_term getBBox] xCenter]
set pin_y [[$early_term getBBox] yCenter]

# Spread the delay buffers down a column, one every clock_delay_step um, so
# that they draw from different rail segments. Packed beside the pin, they
# stood where signoff-port-1 found the worst static drop (VDD 0.81%).
set added 0
while {abs($gap) > $clock_balance_tolerance && $added < 40} {
  set net [get_nets [[$early_term getNet] getName]]
  set column [expr {$added / 8}]
  set row [expr {$added % 8}]
  set location [list [expr {$pin_x / 1000.0 - 2.0 - 1.5 * $column}] \
    [expr {$pin_y / 1000.0 - $clock_delay_step * $row}]]
  insert_buffer -net $net -buffer_cell $clock_delay_buffer -location $location \
    -buffer_name ${early}_delay_$added -net_name ${early}_delay_net
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival clk_half] - [mean_clock_arrival clk_core]}]
  incr added
  if {abs($gap) > abs($previous)} {
    puts [format "cts: buffer %d overshoots, gap %+.1f ps" $added $gap]
    break
  }
}
puts [format "cts: %d delay buffers on %s, clk_half mean arrival %+.1f ps from clk_core's" $added $early $gap]

# Take the tree's non-default rule off the gated branches that reach no more
# than clock_rule_max_sinks registers. The 256 such nets of u_admission held
# 219 of the router's markers at double spacing (route-port-1), and their
# wires are a few um long.
proc clock_branch {net} {
  set nets [list $net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![string match {BUF*} $cell] && ![string match {INV*} $cell]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [clock_branch [$output getNet]] below count
      lappend nets {*}$below
      incr sinks $count
    }
  }
  return [list $nets $sinks]
}

set freed 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lassign [clock_branch $gated] nets sinks
  if {$sinks > $clock_rule_max_sinks} continue
  foreach net $nets {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr freed
  }
}
puts "cts: non-default rule taken off $freed nets of gated branches"

# Order the chains by clock leaf where the level's settings ask for it
# (scan_leaf_order). On the partition this cut the hold buffers from 4,914
# to 2,156 (route-port-5).
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source $::env(PROJECT_ROOT)/flow/scripts/scan_reorder.tcl
  reorder_scan_chains $block
}

# legalize the tree and delay buffers
pad_cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report both trees at SS, with the range over the registers of the
# per-register arrivals that mean_clock_arrival averages.
set report [open $level_build/reports/cts.rpt w]
foreach clock {clk_core clk_half} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set line [format "cts: %s mean arrival %.1f ps, registers %.1f to %.1f ps" $clock \
    [mean_clock_arrival $clock] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $line
  puts $report $line
}
puts $report [format "cts: clk_half minus clk_core %+.1f ps, %d delay buffers on %s" $gap $added $early]
close $report
report_clock_latency >> $level_build/reports/cts.rpt
report_clock_skew >> $level_build/reports/cts.rpt
report_checks -path_delay max -group_path_count 5 > $level_build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $level_build/reports/cts_paths.rpt

write_db $level_build/6_cts.odb
