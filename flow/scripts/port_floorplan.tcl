# Partition floorplan

set start $::env(FLOW_BUILD)/$::env(LEVEL)/1_synth.v
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set db [ord::get_db]

# Size the outline from the netlist. Each flop counts as its scan twin, and
# the growth allowance covers the clock tree and repair.
set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set scan_area [expr {$scan_area + $area}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / 1e3}]
set row_count [expr {int(round(($die_height - 2 * $edge_margin) / $row_height))}]
set height [expr {$row_count * $row_height}]
set basis [expr {$scan_area * (1.0 + $growth_allowance)}]
set width [expr {ceil($basis / ($target_utilization * $height) / $width_grid) * $width_grid}]
puts [format "floorplan: synthesized cells %.1f um2, with scan flops %.1f um2, with %.0f%% growth %.1f um2" \
  $synth_area $scan_area [expr {100 * $growth_allowance}] $basis]
puts [format "floorplan: outline %.2f x %.2f um, %d rows at %.0f%% (planned width %.2f um, %+.2f um)" \
  $width $die_height $row_count [expr {100 * $target_utilization}] $plan_width [expr {$width - $plan_width}]]
puts [format "floorplan: scan netlist fills %.1f%% of the core" [expr {100 * $scan_area / ($width * $height)}]]

# Keep one row height free above and below the rows. With the rows at the die
# edge, the edge rails lie half outside it and pdngen drops their vias
# (PDN-0195), which cuts off the first and last rows. The margin must be a
# whole row, since the core snaps to the row grid.
initialize_floorplan -die_area [list 0 0 $width $die_height] \
  -core_area [list 0 $edge_margin $width [expr {$height + $edge_margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# spread the tie cells
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Pins sit on M4 tracks along the west and east edges, and are given from
# north to south.
set track_pitch 0.048
set track_offset 0.012
proc track_y {y} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_edge {x names top bottom} {
  global pin_layer
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set y [expr {$top - $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x [track_y $y]] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

# Take every bit of the count buses as the netlist has them, highest first,
# since the admitted count is split by path in later RTL.
proc count_pins {} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    if {[string match adm_count* [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -dictionary -decreasing $names]
}

# Order the east edge as the top sees it: statistics and admission from the
# north band first, then levels, test pins, clocks and reset, credit and the
# word stream.
set east_control [concat \
  [bus stat_addr 6 0] [bus stat_data 31 0] \
  adm_valid [bus adm_queue 5 0] [bus adm_state 1 0] [bus adm_epoch 3 0] [count_pins] \
  buf_low spill_low test_mode scan_en [bus scan_in 4 0] [bus scan_out 4 0] \
  rst_core_n clk_half clk_core credit \
  word_valid word_first word_last word_sop word_eop word_abort word_spill \
  [bus word_queue 5 0] [bus word_epoch 3 0] [bus word_bytes 7 0]]
set west_control [list rx_valid rx_ready rx_start rx_end {*}[bus rx_bytes 5 0] {*}[bus rx_queue 5 0]]

# Give the control pins a pitch of four tracks at the north end and the data
# the rest of the edge.
set top [expr {$height + $edge_margin}]
set control_span [expr {[llength $east_control] * 4 * $track_pitch}]
set data_top [expr {$top - $control_span}]
place_edge $width $east_control $top $data_top
place_edge 0 $west_control $top [expr {$top - [llength $west_control] * 4 * $track_pitch}]

# Put word_data[i] level with the two beat bits that the gearbox sends to it,
# rx_data[i] and rx_data[i+128], so that the data runs straight across.
set word_step [expr {($data_top - $edge_margin - $track_pitch) / 128.0}]
for {set i 0} {$i < 128} {incr i} {
  set y [expr {$data_top - ($i + 0.5) * $word_step}]
  place_pin -pin_name "word_data\[$i\]" -layer $pin_layer -location [list $width [track_y $y]] -force_to_die_boundary
  place_pin -pin_name "rx_data\[$i\]" -layer $pin_layer \
    -location [list 0 [track_y [expr {$y + $word_step / 4.0}]]] -force_to_die_boundary
  place_pin -pin_name "rx_data\[[expr {$i + 128}]\]" -layer $pin_layer \
    -location [list 0 [track_y [expr {$y - $word_step / 4.0}]]] -force_to_die_boundary
}

# check that every pin is placed, on its own track
set sides [dict create]
set taken [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == 0} {
    error "floorplan: pin [$term getName] was not placed"
  }
  set key "[$box xMin],[$box yMin]"
  if {[dict exists $taken $key]} {
    error "floorplan: pins [dict get $taken $key] and [$term getName] share a track"
  }
  dict set taken $key [$term getName]
  set side [expr {[$box xMin] == 0 ? "west" : "east"}]
  dict incr sides $side
}
puts "floorplan: pins [dict get $sides west] west, [dict get $sides east] east"

# taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $level_build/2_floorplan.odb
