# Early timing view of the partition for one corner
#
# For trials of the top's tree and routing before the partition is routed:
# the partition's global-route database, with placement parasitics, and the
# SDC read without input drivers as in the views stage. These views are not
# the hand-off views, and the top's figures on them are estimates.

set start $::env(FLOW_BUILD)/$::env(LEVEL)/8_groute.odb
set read_constraints 0
set corners $::env(CORNER)
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file
write_timing_model -library_name ${design_name}_$corners -cell_name $design_name \
  $::env(EARLY_DIR)/${design_name}_$corners.lib
puts "early_views: $::env(EARLY_DIR)/${design_name}_$corners.lib written at $corners"
