# Timing repair after the tree

set start $::env(FLOW_BUILD)/$::env(LEVEL)/6_cts.odb
set read_constraints 0
set corners {SS FF}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/timing_report.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
estimate_parasitics -placement

# Read the SDC with the tree built, so that the port budgets count from the
# registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file
report_corners cts

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# legalize
pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners repair

write_db $level_build/7_repair.odb
