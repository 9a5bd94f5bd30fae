# Top final database and sign-off views

# The SS session writes the outputs and extracts them, and each session
# times them at its own corner, since the partition's views are written
# one a corner.
set corner $::env(CORNER)
set corners [list $corner]
set final_dir $::env(FINAL_DIR)
set start [expr {$corner eq "SS" ? "$::env(FLOW_BUILD)/$::env(LEVEL)/11_fill.odb" : "$final_dir/final.odb"}]
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# without one, and the supply check stops on the mesh there (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$corner eq "SS"} {
  # check placement and supplies
  check_placement -verbose
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS

  # Write the database and the DEF before extraction, which drops the
  # router's patches.
  write_db $final_dir/final.odb
  write_def $final_dir/final.def
  write_verilog $final_dir/final.v

  # extract the routed parasitics, one set for every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $final_dir/final.spef
}
read_spef $final_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file
report_corners final_$corner
report_clock_skew > $level_build/reports/final_${corner}_clock_skew.rpt

# size and utilization, fillers and taps aside
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / 1e6}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set line [format "final: cells %d, cell area %.1f um2, core %.1f um2" $cells $cell_area $core_area]
puts $line
set report [open $level_build/reports/final_${corner}_timing.rpt a]
puts $report $line
close $report
