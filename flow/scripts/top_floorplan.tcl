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

# Count a plain flop as its scan twin, which the scan stage puts in its place.
proc scan_master {master} {
  global db
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return $master
}

proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# sum the cell area of each unit, flops as scan flops
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [lindex [split [$inst getName] /] 0]
  set twin [scan_master $master]
  set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  if {[dict exists $unit_area $unit]} { set area [expr {$area + [dict get $unit_area $unit]}] }
  dict set unit_area $unit $area
}

proc zone_area {patterns} {
  global unit_area
  set area 0.0
  dict for {unit value} $unit_area {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set area [expr {$area + $value}]
        break
      }
    }
  }
  return $area
}

# Size the zones. The die height is fixed by the stack, so the spine and the
# east zone take the width that their units need at the target utilization,
# with the growth allowance. The spine also holds the two register files.
lassign [master_size qbm_port] port_width port_height
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeregfile_128x64] file_width file_height
set field_height [expr {$die_height - 2 * $band_height}]
set fill [expr {$target_utilization / (1.0 + $growth_allowance)}]
set file_area [expr {2 * ($file_width + 2 * $macro_halo) * ($file_height + 2 * $macro_halo)}]
set spine_area [zone_area $spine_units]
set spine_width [round_up [expr {($spine_area / $fill + $file_area) / $field_height}] $width_grid]
set east_area [zone_area $east_units]
set east_width [round_up [expr {max($east_min_width, $east_area / $fill / $field_height)}] $width_grid]
set north_area [zone_area $north_units]
set south_area [zone_area $south_units]

set spine_x [expr {$strip_width + $port_width}]
set field_x [expr {$spine_x + $spine_width}]
if {$back_channel < 2 * $macro_halo} { error "floorplan: the back channel of $back_channel um is narrower than two halos" }
set pair_width [expr {2 * $ram_width + $bank_channel}]
set field_width [expr {2 * $pair_width + $back_channel}]
set east_x [expr {$field_x + $field_width}]
set die_width [round_up [expr {$east_x + $east_width}] $width_grid]
set east_width [expr {$die_width - $east_x}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]
puts [format "floorplan: spine x %.2f to %.2f for %.0f um2 of cells, bank field to %.2f, east zone to %.2f for %.0f um2" \
  $spine_x $field_x $spine_area $east_x $die_width $east_area]

# The core is the die less one row above and below, so that the edge rails
# keep their vias.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Find the track pitch across each layer that the partition's signal pins
# use. The partition's tracks start at the same offsets from its own origin
# as the top's from the die's, so a partition whose origin lies on a whole
# number of pitches has every pin on a top track.
proc lcm_dbu {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  return [expr {$a / $x * $b}]
}

set grid_x 1
set grid_y 1
set pin_layers {}
foreach mterm [[$db findMaster qbm_port] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] in $pin_layers} continue
      lappend pin_layers [$layer getName]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} { error "floorplan: no tracks on [$layer getName]" }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set grid_y [lcm_dbu $grid_y [lindex [$grid getGridPatternY 0] 2]]
      } else {
        set grid_x [lcm_dbu $grid_x [lindex [$grid getGridPatternX 0] 2]]
      }
    }
  }
}
set grid_x [expr {$grid_x / double($dbu)}]
set grid_y [expr {$grid_y / double($dbu)}]
puts [format "floorplan: partition pins on %s, stack grid %.3f um in x and %.3f um in y" [join $pin_layers {, }] $grid_x $grid_y]
if {abs($strip_width / $grid_x - round($strip_width / $grid_x)) > 1e-6} {
  error "floorplan: the west strip of $strip_width um is off the partition pins' $grid_x um grid"
}

# Stack the partitions on that grid. The channels are cut down to a whole
# number of pitches, and the stack is centred between the bands and moved
# down to the grid.
proc round_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
set channel [round_down [expr {min($channel_limit, ($field_height - $port_count * $port_height) / ($port_count - 1))}] $grid_y]
if {$channel < 2 * $macro_halo} { error "floorplan: the stack leaves $channel um between partitions" }
set stack_height [expr {$port_count * $port_height + ($port_count - 1) * $channel}]
set stack_bottom [round_down [expr {$band_height + ($field_height - $stack_height) / 2.0}] $grid_y]
if {$stack_bottom < $band_height || $stack_bottom + $stack_height > $die_height - $band_height} {
  error "floorplan: the stack of $stack_height um at $stack_bottom um leaves the field between the bands"
}
puts [format "floorplan: stack x %.2f to %.2f, y %.3f to %.3f, %d partitions of %.2f x %.2f with %.3f um channels" \
  $strip_width $spine_x $stack_bottom [expr {$stack_bottom + $stack_height}] $port_count $port_width $port_height $channel]

# find the macros by master, and the bank and half of each memory by the
# wrapper it sits in
set partitions {}
set banks {}
set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "qbm_port"} {
    if {![regexp {^u_port(\d+)$} $name -> index]} { error "floorplan: cannot place partition $name" }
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
if {[dict size $files] != 2} { error "floorplan: [dict size $files] register files found" }

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Stack the partitions on the west edge, port 7 at the north and port 0 at
# the south, rx pins facing the west strip.
set port_y {}
for {set index 0} {$index < $port_count} {incr index} {
  set y [expr {$stack_bottom + $index * ($port_height + $channel)}]
  place_macro [dict get $partitions $index] $strip_width $y R0
  lappend port_y $y
}

# Check that every signal pin of every partition is centred on a track of
# its layer, across the layer's direction. The partitions are all R0, so a
# pin's place is the origin plus its place in the abstract.
proc on_track {grid horizontal coordinate} {
  set pattern [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  return [expr {($coordinate - $origin) % $step == 0}]
}
set pins_checked 0
set pins_off {}
dict for {index inst} $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        lassign [$inst getLocation] origin_x origin_y
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {$horizontal} {
          set centre [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]
        } else {
          set centre [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
        }
        incr pins_checked
        if {![on_track [$block findTrackGrid $layer] $horizontal $centre]} {
          lappend pins_off "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
puts "floorplan: $pins_checked partition pin shapes checked, [llength $pins_off] off their tracks"
if {[llength $pins_off]} { error "floorplan: partition pins off the top's tracks: [lrange $pins_off 0 4]" }

# The bank field holds two pairs of columns. In each pair the lower macro
# faces east (MY) and the upper macro west (R0) across one logic channel,
# which holds the bank's input register and hold buffers. The backs of the
# pairs meet across the narrower back channel. Each dequeue beat reads four
# consecutive banks, so the banks alternate between the pairs to split every
# beat's read data between the two channels.
set ram_gap [expr {($field_height - $bank_rows * $ram_height) / ($bank_rows - 1)}]
set pair_x [list $field_x [expr {$field_x + $pair_width + $back_channel}]]
set channel_x {}
dict for {index halves} $banks {
  set pair [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [lindex $pair_x $pair]
  set y [expr {$band_height + $row * ($ram_height + $ram_gap)}]
  place_macro [dict get $halves lower] $x $y MY
  place_macro [dict get $halves upper] [expr {$x + $ram_width + $bank_channel}] $y R0
}
foreach x $pair_x { lappend channel_x [expr {$x + $ram_width + $bank_channel / 2.0}] }

# Put the next table and the free-cell FIFO at mid-height on the east side of
# the spine, pins facing west to the queue-state flops of the link manager.
set file_x [expr {$field_x - 2 * $macro_halo - $file_width}]
set file_rows [list [expr {$die_height / 2.0 + $macro_halo}] [expr {$die_height / 2.0 - $macro_halo - $file_height}]]
foreach name [lsort [dict keys $files]] y $file_rows {
  place_macro [dict get $files $name] $file_x $y R0
}

# Move each memory by less than a pitch so that its pins lie on the tracks
# (see macro_snap.tcl), and stop if any pin is still off them.
source $::env(PROJECT_ROOT)/flow/scripts/macro_snap.tcl
set memories_off {}
set memories_snapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  set off [snap_macro_pins $inst]
  incr memories_snapped
  if {$off} { lappend memories_off "[$inst getName] ($off pins)" }
}
puts "floorplan: $memories_snapped memories put on the tracks, [llength $memories_off] with pins still off them"
if {$memories_snapped != $bank_columns * $bank_rows + 2} {
  error "floorplan: $memories_snapped memories snapped, [expr {$bank_columns * $bank_rows + 2}] expected"
}
if {[llength $memories_off]} { error "floorplan: memory pins off the tracks: [lrange $memories_off 0 4]" }

# Keep cells out of the partition channels and away from every macro edge.
set keep_outs 0
for {set index 0} {$index < $port_count - 1} {incr index} {
  set y [expr {[lindex $port_y $index] + $port_height}]
  odb::dbBlockage_create $block [um $strip_width] [um $y] [um $spine_x] [um [expr {$y + $channel}]]
  incr keep_outs
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Take the channels out of the rows too, so that no tap lands under their
# keep-outs. Only the west strip keeps its rows there.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_channel 0
  for {set index 0} {$index < $port_count - 1} {incr index} {
    set y [expr {[lindex $port_y $index] + $port_height}]
    if {[$box yMin] >= [um $y] && [$box yMax] <= [um [expr {$y + $channel}]]} { set in_channel 1 }
  }
  if {!$in_channel || [$box xMax] <= [um $strip_width] || [$box xMin] >= [um $spine_x]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {([um $strip_width] - $x0) / $site_dbu}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_strip $site $x0 $row_y $orient HORIZONTAL $left_sites $site_dbu
  }
  set right_x [expr {$x0 + (([um $spine_x] - $x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set right_sites [expr {($x1 - $right_x) / $site_dbu}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_spine $site $right_x $row_y $orient HORIZONTAL $right_sites $site_dbu
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] \
    [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]
  incr keep_outs
}
puts "floorplan: $keep_outs keep-outs"

# Pins. Each side takes the ports that the settings give it, found in the
# netlist by pattern.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set side_of [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set sides {}
  foreach side {west east north south} {
    if {[matches $name [set ${side}_pin_patterns]]} { lappend sides $side }
  }
  if {[llength $sides] != 1} { error "floorplan: pin $name matches sides '$sides'" }
  dict set side_of $name [lindex $sides 0]
}

proc pins_like {side patterns} {
  global side_of
  set names {}
  dict for {name where} $side_of {
    if {$where eq $side && [matches $name $patterns]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

set placed_pins [dict create]
proc place_at {name layer x y} {
  global placed_pins
  if {[dict exists $placed_pins $name]} { error "floorplan: pin $name placed twice" }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set placed_pins $name 1
}

proc place_row {names layer edge from to} {
  global die_width die_height
  if {![llength $names]} return
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { place_at $name $layer $position $die_height }
      south { place_at $name $layer $position 0 }
      east { place_at $name $layer $die_width $position }
      west { place_at $name $layer 0 $position }
    }
    set position [expr {$position + $step}]
  }
}

# West: each port stream level with the partition pin it feeds, so that it
# runs straight across the strip. The clock, the reset and the forwarded
# half clock enter through the middle channel of the stack, where the trunk
# runs east to the spine.
for {set index 0} {$index < $port_count} {incr index} {
  set origin_y [lindex $port_y $index]
  foreach mterm [[[dict get $partitions $index] getMaster] getMTerms] {
    set pin [$mterm getName]
    if {![string match rx_* $pin]} continue
    set name "port${index}_[string range $pin 3 end]"
    if {[$block findBTerm $name] eq "NULL"} { error "floorplan: no port $name for u_port$index/$pin" }
    set box [$mterm getBBox]
    place_at $name $pin_layer_horizontal 0 [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2e3}]
  }
}
set middle [expr {[lindex $port_y [expr {$port_count / 2}]] - $channel / 2.0}]
place_row [list clk_half_out clk_core rst_core_n] $pin_layer_horizontal west [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# East: the dequeue request, then the beat controls and data from south to
# north, over the height of the bank field.
set deq_names [concat [pins_like east {deq_req_*}] [pins_like east {deq_valid deq_sop deq_eop deq_abort deq_empty}] \
  [pins_like east {deq_bytes* deq_queue* deq_epoch*}] [pins_like east {deq_data*}]]
place_row $deq_names $pin_layer_horizontal east $band_height [expr {$die_height - $band_height}]

# North: the test pins and the partitions' scan pins over the stack, the
# pass-through over the spine, where its corridor runs, and the top's own
# scan pins, the clocks, resets and APB over the bank field and the east
# zone, above the north band. No buffer can stand over a partition, so a
# scan net that must cross the stack from the west runs unbuffered there:
# the scan inputs of port 0 came in at the stack's west end and missed a
# clk_core cycle by up to 177 ps (groute-top-16). The partitions' scan pins
# therefore run from the northern partition to the southern towards the
# spine, down which they run to the partitions' east edges, and the top's
# chains start and end beside the spine.
set stack_test_names [pins_like north {test_mode scan_en}]
set top_test_names {}
set partition_test_names [dict create]
foreach name [pins_like north {scan_in* scan_out*}] {
  set owner ""
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "qbm_port"} { set owner [[$iterm getInst] getName] }
    }
  }
  if {$owner eq ""} {
    lappend top_test_names $name
  } else {
    dict lappend partition_test_names $owner $name
  }
}
for {set index [expr {$port_count - 1}]} {$index >= 0} {incr index -1} {
  if {![dict exists $partition_test_names u_port$index]} { error "floorplan: no scan pins of u_port$index" }
  lappend stack_test_names {*}[dict get $partition_test_names u_port$index]
}
place_row $stack_test_names $pin_layer_vertical north $strip_width $spine_x
place_row [lreverse [pins_like north {thru_in*}]] $pin_layer_vertical north $spine_x $field_x
place_row [concat $top_test_names [pins_like north {clk_thru pclk rst_apb_n apb_*}]] $pin_layer_vertical north $field_x $die_width

# South: the pass-through under the spine, bit for bit below its input, and
# the spill port with its forwarded clock under the bank field and the east
# zone, above the spill gearbox in the south band.
place_row [lreverse [pins_like south {thru_out*}]] $pin_layer_vertical south $spine_x $field_x
set spill_names [concat [pins_like south {spill_valid spill_ready spill_lane_valid*}] \
  [pins_like south {spill_queue* spill_port* spill_epoch* spill_sop* spill_eop* spill_abort* spill_bytes*}] \
  [pins_like south {spill_data*}]]
place_row [concat clk_qtr_out $spill_names] $pin_layer_vertical south $field_x $die_width

dict for {name side} $side_of {
  if {![dict exists $placed_pins $name]} { error "floorplan: pin $name of the $side side was not placed" }
}
set counts [dict create west 0 east 0 north 0 south 0]
dict for {name side} $side_of { dict incr counts $side }
puts "floorplan: pins [dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north,\
 [dict get $counts south] south"

proc pin_point {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {[$box xCenter] / 1e3}] [expr {[$box yCenter] / 1e3}]]
}

# Buffer every port that meets only partition pins, in the west strip for
# the port streams and just inside the edge for the partitions' scan ports.
# The place stage buffers the other ports, but not these, so the port side
# of each is kept from it. scan_en is left out: the scan stage joins the
# top's flops to it, and the place stage then buffers it.
set strip_buffers 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] eq $scan_enable_port} continue
  set net [$term getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set partition_only 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "qbm_port"} { set partition_only 0 }
  }
  if {!$partition_only} continue
  set name [$term getName]
  lassign [pin_point $name] x y
  switch [dict get $side_of $name] {
    west { set x [expr {$strip_width / 2.0}] }
    east { set x [expr {$x - 2.0}] }
    north { set y [expr {$y - 2.0}] }
    south { set y [expr {$y + 2.0}] }
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name [regsub -all {[][]} ${name}_port_buffer _] -net_name [regsub -all {[][]} ${name}_port_net _]
  set_dont_touch [get_nets [[$term getNet] getName]]
  incr strip_buffers
}
puts "floorplan: $strip_buffers ports to partition pins buffered"

# Give each channel its own copy of the write words. A port's word goes to
# the slots of all twelve banks, and a single net's Steiner tree crossed the
# field once for every bank row, which the buffers of the place stage then
# split into many nets (place-top-24). A buffer for each channel takes that
# channel's loads, so a word crosses to the east channel once.
set split_nets 0
foreach pattern $field_split_nets {
  set nets [get_nets $pattern]
  if {![llength $nets]} { error "floorplan: no net matches $pattern of field_split_nets" }
  foreach net $nets {
    set name [get_full_name $net]
    set loads [dict create west {} east {}]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![regexp {^g_bank\\?\[(\d+)\\?\]} [get_full_name $pin] -> index]} {
        error "floorplan: $name drives [get_full_name $pin], outside the banks"
      }
      dict lappend loads [expr {$index % 2 ? "east" : "west"}] $pin
    }
    foreach side {west east} x [list [lindex $channel_x 0] [lindex $channel_x 1]] {
      if {![llength [dict get $loads $side]]} { error "floorplan: $name has no loads in the $side channel" }
      set base [regsub -all {[][]} $name _]
      insert_buffer -net $net -load_pins [dict get $loads $side] -buffer_cell $field_buffer \
        -location [list $x [expr {$die_height / 2.0}]] -buffer_name ${base}_${side}_buffer -net_name ${base}_${side}
    }
    incr split_nets
  }
}
puts "floorplan: $split_nets write nets split between the channels"

# taps and end caps, the west strip included
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Clock groups. Each group's gates and retiming flops are fixed at its point
# of use before the placer runs, so that the divided clocks split from the
# trunk where they are used: at each partition's clock pins, at the middle of the spine, of the
# bank field and of the two bands, and at the forwarded clock pins.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 1e3}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

# Find the free sites nearest to a point for a cell of a given width, keeping
# one free site on either side for resizing.
proc free_spot {width x y} {
  global rows occupied site_width
  set want_x [um $x]
  set want_y [um $y]
  set reach [um [expr {$width + 2 * $site_width}]]
  set site [um $site_width]
  set best {}
  set best_cost 1e30
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y - $want_y)}]
    if {$dy >= $best_cost} continue
    set start [expr {max($row_x0 + $site, min($row_x1 - $reach, $want_x))}]
    set start [expr {$row_x0 + (($start - $row_x0) / $site) * $site}]
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate - $site < $row_x0 || $candidate + $reach > $row_x1} continue
        set cost [expr {$dy + abs($candidate - $want_x)}]
        if {$cost >= $best_cost} continue
        set clear 1
        foreach span $taken {
          lassign $span x0 x1
          if {$candidate - $site < $x1 && $candidate + $reach > $x0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $candidate $row_y $orient]
          set best_cost $cost
        }
      }
      if {$step * $site > $best_cost} break
    }
  }
  if {![llength $best]} { error "floorplan: no free site near $x $y" }
  return $best
}

# Fix only the flops and gates. Repair resizes the small logic of a group,
# which then overlaps its fixed neighbours, so that logic is left to the
# placer, which puts it beside them.
proc place_group {insts x y} {
  global occupied
  set count 0
  foreach inst $insts {
    if {![string match {DFF*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} continue
    set width [expr {[[scan_master [$inst getMaster]] getWidth] / 1e3}]
    lassign [free_spot $width $x $y] spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $spot_y [list [expr {$spot_x - [um 0.054]}] [expr {$spot_x + [um [expr {$width + 0.054}]]}]]
    incr count
  }
  return $count
}

proc group_cells {prefix {pattern *}} {
  global block
  set insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $prefix/* $name] && [string match $pattern $name]} { lappend insts $inst }
  }
  if {![llength $insts]} { error "floorplan: no cells in $prefix matching $pattern" }
  return $insts
}

set clock_mterm [[[dict get $partitions 0] getMaster] findMTerm clk_core]
set clock_pin_y [expr {[[$clock_mterm getBBox] yCenter] / 1e3}]
set group_x [expr {$spine_x + $macro_halo + $site_width}]
set fixed 0
for {set index 0} {$index < $port_count} {incr index} {
  incr fixed [place_group [group_cells u_cg_port$index] $group_x [expr {[lindex $port_y $index] + $clock_pin_y}]]
}
incr fixed [place_group [group_cells u_cg_spine] [expr {$spine_x + $spine_width / 2.0}] [expr {$die_height / 2.0}]]

# Put the clock generator beside the spine's group, at the die's
# mid-height. Its reset and enables reach every clock group within one
# clk_core cycle, and from the south band the one to the north group took
# 546 um (groute-top-16).
incr fixed [place_group [group_cells u_clock_gen] [expr {$spine_x + $spine_width / 2.0}] [expr {$die_height / 2.0 - 3.0}]]
incr fixed [place_group [group_cells u_cg_bank] [expr {$field_x + $field_width / 2.0}] [expr {$die_height / 2.0}]]
set band_middle [expr {($spine_x + $die_width) / 2.0}]
incr fixed [place_group [group_cells u_cg_north] $band_middle [expr {$die_height - $band_height / 2.0}]]
incr fixed [place_group [group_cells u_cg_south] [expr {($field_x + $die_width) / 2.0}] [expr {$band_height / 2.0}]]
lassign [pin_point clk_half_out] half_x half_y
lassign [pin_point clk_qtr_out] qtr_x qtr_y
incr fixed [place_group [group_cells u_cg_fwd *g_qtr*] $qtr_x [expr {$qtr_y + 1.0}]]
incr fixed [place_group [group_cells u_cg_fwd *g_half*] [expr {$half_x + 1.0}] $half_y]
incr fixed [place_group [group_cells u_cg_fwd *rst*] [expr {$half_x + 1.0}] $half_y]
puts "floorplan: $fixed clock group flops and gates fixed at their points of use"

# Pass-through stages. Each first-stage flop is fixed in the north band under
# the thru_in pin that feeds it and each second-stage flop in the south band
# over the thru_out pin that it drives, so that the 520 um crossing is the
# stage-to-stage path, which has the whole clk_thru cycle. The flops are
# found through the pins' nets.
proc pin_flop {name} {
  global block
  set nets [list [[$block findBTerm $name] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match {DFF*} $cell]} { return $inst }
        if {[string match {INV*} $cell] || [string match {BUF*} $cell]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set nets $next
  }
  error "floorplan: no flop on pin $name"
}

# Fill the rows of one band, from the die edge inward, with cells in the
# order of their target x. Cell k goes to the band's row k modulo the row
# count, at its target or just after the previous cell in that row.
proc place_band {targets edge row_count} {
  global rows occupied site_width
  set row_orient [dict create]
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient
    dict set row_orient $row_y $orient
  }
  set row_ys [lsort -integer [expr {$edge eq "north" ? "-decreasing" : "-increasing"}] [dict keys $row_orient]]
  set site [um $site_width]
  set next_x [dict create]
  set index 0
  foreach target [lsort -real -index 1 $targets] {
    lassign $target inst x
    set row_y [lindex $row_ys [expr {$index % $row_count}]]
    incr index
    set width [[scan_master [$inst getMaster]] getWidth]
    set spot [expr {([um $x] - $width / 2) / $site * $site}]
    if {[dict exists $next_x $row_y]} { set spot [expr {max($spot, [dict get $next_x $row_y])}] }
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span x0 x1
        if {$spot < $x1 && $spot + $width > $x0} {
          set spot [expr {($x1 + $site - 1) / $site * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $row_y [list $spot [expr {$spot + $width}]]
    dict set next_x $row_y [expr {$spot + $width + $site}]
  }
  return $index
}

foreach {edge port_pattern stage} {north thru_in* first_stage south thru_out* second_stage} {
  set $stage {}
  foreach name [pins_like $edge $port_pattern] {
    lappend $stage [list [pin_flop $name] [lindex [pin_point $name] 0]]
  }
}
set thru_rows 6
set fixed_thru [place_band $first_stage north $thru_rows]
incr fixed_thru [place_band $second_stage south $thru_rows]
puts "floorplan: $fixed_thru pass-through flops fixed in the bands"

# Report the fill of the rows that remain, and what each zone holds.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area [zone_area *]
set free_area $row_area
puts [format "floorplan: free rows %.1f um2, cells with scan flops %.1f um2, %.1f%% of the rows, %.1f%% with %.0f%% growth" \
  $free_area $cell_area [expr {100 * $cell_area / $free_area}] [expr {100 * $cell_area * (1 + $growth_allowance) / $free_area}] \
  [expr {100 * $growth_allowance}]]
set band_rows [expr {$die_width * ($band_height - $row_height)}]
set channel_rows [dict create west 0.0 back 0.0 east 0.0]
set channel_edges [list west [expr {[lindex $pair_x 0] + $ram_width}] [expr {[lindex $pair_x 0] + $ram_width + $bank_channel}] \
  back [expr {[lindex $pair_x 0] + $pair_width}] [lindex $pair_x 1] \
  east [expr {[lindex $pair_x 1] + $ram_width}] [expr {[lindex $pair_x 1] + $ram_width + $bank_channel}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name x0 x1} $channel_edges {
    set overlap [expr {min([$box xMax] / 1e3, $x1) - max([$box xMin] / 1e3, $x0)}]
    if {$overlap > 0} { dict set channel_rows $name [expr {[dict get $channel_rows $name] + $overlap * [$box dy] / 1e3}] }
  }
}
puts [format "floorplan: channel rows west %.1f um2, back %.1f um2, east %.1f um2" \
  [dict get $channel_rows west] [dict get $channel_rows back] [dict get $channel_rows east]]
foreach {zone area room} [list \
    spine $spine_area [expr {$spine_width * $field_height - $file_area}] \
    east $east_area [expr {$east_width * $field_height}] \
    north $north_area $band_rows \
    south $south_area $band_rows] {
  puts [format "floorplan: %-5s %7.1f um2 of cells in %8.1f um2, %.1f%%" $zone $area $room [expr {100 * $area / $room}]]
}

write_db $level_build/2_floorplan.odb
