# Top timing repair after the tree

# Each step runs in a session of its own at one corner. The partition's
# timing views are written one a corner, and with SS and FF in one session
# the divided clocks took the slow corner's latency up to their gates at FF
# as well, which showed hold misses that no single corner has.
set step $::env(REPAIR_STEP)
set corners [list $::env(CORNER)]
set steps {
  design 6_cts.odb     7_1_design.odb
  hold   7_1_design.odb 7_2_hold.odb
  check  7_2_hold.odb   7_repair.odb
}
set found 0
foreach {name input output} $steps {
  if {$name eq $step} {
    set start $::env(FLOW_BUILD)/$::env(LEVEL)/$input
    set result $::env(FLOW_BUILD)/$::env(LEVEL)/$output
    set found 1
  }
}
if {!$found} { error "repair: no step '$step'" }
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_timing.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
estimate_parasitics -placement

# Read the SDC with the tree built, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file
set_max_fanout $max_fanout [current_design]

# Move each port buffer that lies more than the reach from its pin back to
# the floorplan's point for it, just inside the pin's edge or in the west
# strip.
proc return_port_buffers {reach} {
  global block strip_width
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match *_port_buffer* [$inst getName]]} continue
    set term NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach bterm [$net getBTerms] { set term $bterm }
    }
    if {$term eq "NULL"} { error "repair: $inst has no port" }
    set box [$term getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    switch $side {
      west { set x [expr {round($strip_width / 2.0 * $dbu)}] }
      east { set x [expr {$x - 2 * $dbu}] }
      north { set y [expr {$y - 2 * $dbu}] }
      south { set y [expr {$y + 2 * $dbu}] }
    }
    lassign [$inst getLocation] left bottom
    set distance [expr {(abs($left - $x) + abs($bottom - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance <= $reach} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "repair: %d port buffers returned to their pins, farthest %.1f um" $moved $farthest]
}

proc legalize {} {
  global place_max_displacement
  pad_cells
  detailed_placement -max_displacement $place_max_displacement
  optimize_mirroring
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
}

switch $step {
  design {
    # Order the chains by clock leaf on the built tree, so that fewer of
    # their steps cross leaves and need hold buffers.
    if {[info exists scan_leaf_order] && $scan_leaf_order} {
      source $::env(PROJECT_ROOT)/flow/scripts/scan_reorder.tcl
      reorder_scan_chains $block
      estimate_parasitics -placement
    }

    # Return the port buffers to their pins. The placer pulls the buffers of
    # the partitions' scan ports to the partitions, up to 680 um from the
    # north edge, and their wire to the pin is kept from repair, so it was an
    # unbuffered net of about 1,000 ps. At the pin, the long wire lies on the
    # partition side, which repair_design buffers. The legalization after
    # repair_design places them.
    return_port_buffers $port_buffer_reach
    estimate_parasitics -placement

    # repair slew, capacitance and long wires at SS
    report_corners cts
    repair_design {*}$place_design_options
    report_corners repair_design

    # Repair setup at SS before the hold buffers. Both repairs work on the
    # unlegalized placement, since each legalization takes some 12 minutes.
    if {"setup" in $repair_checks} {
      repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
    }
    legalize
    report_corners repair_setup
    report_setup_units repair_setup
  }
  hold {
    # Repair hold at FF with a bounded count of buffers. The make target
    # also bounds the step's time and fails it when that runs out.
    report_corners cts_ff
    report_hold_groups cts_ff
    if {"hold" in $repair_checks} {
      for {set round 1} {$round <= $hold_repair_rounds} {incr round} {
        set before [llength [$block getInsts]]
        repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options
        set added [expr {[llength [$block getInsts]] - $before}]
        set worst [sta::worst_slack -min]
        puts [format "repair_hold: round %d added %d buffers, hold worst %.1f ps" $round $added $worst]
        if {$added == 0 || $worst >= 0} break
      }
      legalize
    }
    report_corners repair_hold
    report_hold_groups repair_hold
  }
  check {
    # time at SS after the hold buffers
    report_corners repair
    report_setup_units repair
    report_clock_skew > $level_build/reports/repair_clock_skew.rpt
  }
}

write_db $result
