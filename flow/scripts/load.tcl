# Design load for a stage

source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
set level_build $::env(FLOW_BUILD)/$::env(LEVEL)

# read the netlist or the previous stage's database
if {[file extension $start] eq ".v"} {
  read_verilog $start
  link_design $design_name
} else {
  read_db $start
}
set block [ord::get_db_block]

# Pad the cells that the level names. The padding is set on the session's
# legalizer, so every stage sets it, scan sets it again after its swap
# replaces the flops, and each legalization sets it again so that the cells
# that repair adds get it too.
proc pad_cells {} {
  global placement_padding
  if {![info exists placement_padding]} return
  foreach {pattern left right} $placement_padding {
    set_placement_padding -instances [get_cells $pattern] -left $left -right $right
  }
}
pad_cells

# Keep the cells that the platform bars, and the flop without a scan twin, out
# of every repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

source $platform_dir/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
if {$read_constraints} {
  read_sdc $::env(PROJECT_ROOT)/$sdc_file
}
