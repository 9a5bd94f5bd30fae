# Top layout for the picture

set start $::env(IMAGE_DB)
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Write the database as DEF for KLayout, which draws it without a display.
# The GUI's save_image wrote nothing on a machine without one.
write_def $::env(IMAGE_DEF)
puts "image: $::env(IMAGE_DEF) from $start"
