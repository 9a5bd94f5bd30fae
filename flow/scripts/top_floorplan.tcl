# Top floorplan

set start $::env(FLOW_BUILD)/$::env(LEVEL)/1_synth.v
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

proc master_size {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "floorplan: no abstract for $name" }
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

# Size the die. Its height follows the partition stack and the two bands, its
# width the stack, the spine, the bank field and the east zone.
lassign [master_size qbm_port] port_width port_height
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeregfile_128x64] file_width file_height
set field_height [expr {$die_height - 2 * $band_height}]
set channel [expr {min($channel_limit, ($field_height - $port_count * $port_height) / ($port_count - 1))}]
if {$channel < 2 * $macro_halo} { error "floorplan: the stack leaves $channel um between partitions" }
set stack_height [expr {$port_count * $port_height + ($port_count - 1) * $channel}]
set stack_bottom [expr {$band_height + ($field_height - $stack_height) / 2.0}]
set spine_x [expr {$strip_width + $port_width}]
set field_x [expr {$spine_x + $spine_width}]
set field_width [expr {$bank_columns * $ram_width + 3 * $bank_channel}]
set east_x [expr {$field_x + $field_width}]
set die_width [expr {ceil(($east_x + $east_width) / 0.54) * 0.54}]
puts [format "floorplan: die %.2f x %.2f um (planned %.2f x %.2f)" $die_width $die_height $plan_die_width $die_height]
puts [format "floorplan: stack x %.2f to %.2f, %d partitions of %.2f x %.2f with %.2f um channels, %.2f um tall" \
  $strip_width $spine_x $port_count $port_width $port_height $channel $stack_height]
puts [format "floorplan: spine x %.2f to %.2f, bank field to %.2f, east zone to %.2f" $spine_x $field_x $east_x $die_width]

# The core is the die less one row above and below, so that the edge rails
# keep their vias.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Collect the macros by name.
set partitions {}
set banks {}
set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "qbm_port"} {
    regexp {u_port(\d+)} $name -> index
    dict set partitions $index $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank/u_(lower|upper)/} $name -> index half]} {
      error "floorplan: cannot place bank macro $name"
    }
    dict set banks $index $half $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    dict set files $name $inst
  }
}
if {[dict size $partitions] != $port_count} { error "floorplan: [dict size $partitions] partitions found" }
if {[dict size $banks] != $bank_columns * $bank_rows / 2} { error "floorplan: [dict size $banks] banks found" }

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Stack the partitions on the west edge, port 7 at the north and port 0 at
# the south, rx pins facing the west strip.
for {set index 0} {$index < $port_count} {incr index} {
  set y [expr {$stack_bottom + $index * ($port_height + $channel)}]
  place_macro [dict get $partitions $index] $strip_width $y R0
}

# The bank field holds two pairs of columns. In each pair the lower macro
# faces east (MY) and the upper macro west (R0) across one logic channel,
# where the bank's input register and write mux sit. A third channel between
# the pairs, where the macros' backs meet, carries the read data east. Banks
# 0 to 5 fill the west pair and 6 to 11 the east pair, from south to north.
set ram_gap [expr {($field_height - $bank_rows * $ram_height) / ($bank_rows - 1)}]
set pair_width [expr {2 * $ram_width + $bank_channel}]
dict for {index halves} $banks {
  set pair [expr {$index / $bank_rows}]
  set row [expr {$index % $bank_rows}]
  set x [expr {$field_x + $pair * ($pair_width + $bank_channel)}]
  set y [expr {$band_height + $row * ($ram_height + $ram_gap)}]
  place_macro [dict get $halves lower] $x $y MY
  place_macro [dict get $halves upper] [expr {$x + $ram_width + $bank_channel}] $y R0
}

# Put the next table and the free-cell FIFO at mid-height on the east side of
# the spine, pins facing west to the queue-state flops of the link manager.
set file_x [expr {$field_x - 2 * $macro_halo - $file_width}]
set file_rows [list [expr {$die_height / 2.0 + $macro_halo}] [expr {$die_height / 2.0 - $macro_halo - $file_height}]]
foreach name [lsort [dict keys $files]] y $file_rows {
  place_macro [dict get $files $name] $file_x $y R0
}

# Keep cells out of the partition channels and away from every macro edge.
set keep_outs 0
set channel_area 0.0
for {set index 0} {$index < $port_count - 1} {incr index} {
  set y [expr {$stack_bottom + $index * ($port_height + $channel) + $port_height}]
  odb::dbBlockage_create $block [um $strip_width] [um $y] [um $spine_x] [um [expr {$y + $channel}]]
  set channel_area [expr {$channel_area + $port_width * $channel}]
  incr keep_outs
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] \
    [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]
  incr keep_outs
}
puts "floorplan: $keep_outs keep-outs"

# Pins. West pins sit level with the partition pin they feed, so each port
# stream runs straight across the strip. Other edges are filled in order.
proc place_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_row {names layer edge from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { place_at $name $layer $position $die_height }
      south { place_at $name $layer $position 0 }
      east { place_at $name $layer $die_width $position }
    }
    set position [expr {$position + $step}]
  }
}

for {set index 0} {$index < $port_count} {incr index} {
  set inst [dict get $partitions $index]
  lassign [$inst getLocation] origin_x origin_y
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {![string match rx_* $pin]} continue
    set box [$mterm getBBox]
    set y [expr {($origin_y + ([$box yMin] + [$box yMax]) / 2) / 1e3}]
    place_at "port${index}_[string range $pin 3 end]" $pin_layer_horizontal 0 $y
  }
}
set middle [expr {$stack_bottom + 4 * $port_height + 3.5 * $channel}]
place_at clk_core $pin_layer_horizontal 0 $middle
place_at rst_core_n $pin_layer_horizontal 0 [expr {$middle + 1.0}]
place_at clk_half_out $pin_layer_horizontal 0 [expr {$middle - 1.0}]

# east, the dequeue request and then the beat from south to north
set east_names [concat deq_req_valid deq_req_ready [bus deq_req_queue 5 0] \
  deq_valid deq_sop deq_eop deq_abort deq_empty [bus deq_bytes 6 0] [bus deq_queue 5 0] [bus deq_epoch 3 0] \
  [lreverse [bus deq_data 511 0]]]
place_row $east_names $pin_layer_horizontal east $band_height [expr {$die_height - $band_height}]

# The pass-through crosses in the spine, north to south, bit for bit.
set thru_from [expr {$spine_x + 1.0}]
set thru_to [expr {$spine_x + $spine_width / 2.0}]
place_row [lreverse [bus thru_in 319 0]] $pin_layer_vertical north $thru_from $thru_to
place_row [lreverse [bus thru_out 319 0]] $pin_layer_vertical south $thru_from $thru_to

# south, spill beside its gearbox, east of the pass-through
set spill_names [concat spill_valid spill_ready [bus spill_lane_valid 1 0] [bus spill_queue 11 0] [bus spill_port 5 0] \
  [bus spill_epoch 7 0] [bus spill_sop 1 0] [bus spill_eop 1 0] [bus spill_abort 1 0] [bus spill_bytes 13 0] \
  [lreverse [bus spill_data 1023 0]]]
place_at clk_qtr_out $pin_layer_vertical [expr {$thru_to + 1.0}] 0
place_row $spill_names $pin_layer_vertical south [expr {$thru_to + 2.0}] [expr {$die_width - 1.0}]

# north, APB, clocks, resets and test pins east of the pass-through
set north_names [concat pclk rst_apb_n clk_thru apb_psel apb_penable apb_pwrite [bus apb_paddr 11 0] \
  [bus apb_pwdata 31 0] [bus apb_prdata 31 0] apb_pready apb_pslverr test_mode scan_en \
  [bus scan_in 51 0] [bus scan_out 51 0]]
place_row $north_names $pin_layer_vertical north [expr {$thru_to + 1.0}] [expr {$die_width - 1.0}]

# check that every pin is placed on an edge and count them by side
set sides [dict create west 0 east 0 north 0 south 0]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  if {[$box xMin] <= 0 && [$box xMax] > 0 && [$box yMin] > 0} {
    dict incr sides west
  } elseif {[$box xMax] >= [um $die_width]} {
    dict incr sides east
  } elseif {[$box yMax] >= [um $die_height]} {
    dict incr sides north
  } elseif {[$box yMin] <= 0} {
    dict incr sides south
  } else {
    error "floorplan: pin [$term getName] is not on an edge"
  }
}
puts "floorplan: pins [dict get $sides west] west, [dict get $sides east] east, [dict get $sides north] north, [dict get $sides south] south"

# taps and end caps, the west strip included
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# report the fill of the rows that remain
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set free_area [expr {$row_area - $channel_area}]
puts [format "floorplan: free rows %.1f um2, cells with scan flops %.1f um2, %.1f%% of the rows, %.1f%% with %.0f%% growth" \
  $free_area $cell_area [expr {100 * $cell_area / $free_area}] [expr {100 * $cell_area * (1 + $growth_allowance) / $free_area}] \
  [expr {100 * $growth_allowance}]]

write_db $level_build/2_floorplan.odb
