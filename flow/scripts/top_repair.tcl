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

    # repair slew, capacitance and long wires at SS
    report_corners cts
    repair_design {*}$place_design_options
    legalize
    report_corners repair_design
  }
  hold {
    # Repair hold at FF with a bounded count of buffers. The make target
    # also bounds the step's time and fails it when that runs out.
    report_corners cts_ff
    report_hold_groups cts_ff
    if {"hold" in $repair_checks} {
      repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options
      legalize
    }
    report_corners repair_hold
    report_hold_groups repair_hold
  }
  check {
    # time at SS after the hold buffers
    if {"setup" in $repair_checks} {
      repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
      legalize
    }
    report_corners repair
    report_setup_units repair
    report_clock_skew > $level_build/reports/repair_clock_skew.rpt
  }
}

write_db $result
