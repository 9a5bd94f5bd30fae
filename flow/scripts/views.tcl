# Timing view for one corner

set start $::env(FINAL_DIR)/final.odb
set read_constraints 0
set corners $::env(CORNER)
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_spef $::env(FINAL_DIR)/final.spef

# Read the SDC without its input drivers, since write_timing_model counts the
# driver's delay into every arc.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(PROJECT_ROOT)/$sdc_file

write_timing_model -library_name ${design_name}_$corners -cell_name $design_name \
  $::env(FINAL_DIR)/${design_name}_$corners.lib
puts "views: $::env(FINAL_DIR)/${design_name}_$corners.lib written at $corners"
