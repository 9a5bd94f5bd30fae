# Top layout picture

set start $::env(IMAGE_DB)
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Draw the cells and macros without the power grid, and mark the trunk
# buffers and the clock group gates.
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_root $name] || [string match clk_trunk_* $name] || [string match clk_tap_* $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match u_cg_*u_icg $name]} {
    gui::highlight_inst $name 1
  }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE) from $start"
