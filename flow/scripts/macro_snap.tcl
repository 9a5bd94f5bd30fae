# Put a placed macro's signal pins on the routing tracks

# The memory abstracts have 24 nm square M4 pins on their edge, on a 48 nm
# pitch. A pin whose centre lies off the M4 tracks in y and off the M5
# tracks in x has no access point that the detailed router can leave by in
# every case: route-top-5 stopped in its first iteration with DRT-0255 on 66
# nets at the pins of the first memory column, and the router had warned
# (DRT-0419) that no track passed through the centre of any memory pin.
# snap_macro_pins moves the macro by less than one pitch so that the centre
# of its first signal pin lies on a track of the pin's layer across that
# layer's direction, and on a track of the next layer up along it, then
# counts the signal pins that are still off and returns that count.

proc snap_track_delta {grid horizontal coordinate} {
  set pattern [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  set offset [expr {($coordinate - $origin) % $step}]
  return [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
}

proc snap_pin_layers {block layer} {
  set tech [[$block getDataBase] getTech]
  set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  if {$upper eq "NULL"} { error "snap: no routing layer above [$layer getName]" }
  foreach grid_layer [list $layer $upper] {
    if {[$block findTrackGrid $grid_layer] eq "NULL"} { error "snap: no tracks on [$grid_layer getName]" }
  }
  return [list [$block findTrackGrid $layer] [$block findTrackGrid $upper] [expr {[$layer getDirection] eq "HORIZONTAL"}]]
}

# the centres of a macro's signal pin shapes, with their layers
proc snap_pin_centres {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach pair [$iterm getGeometries] {
      lassign $pair layer box
      if {[$layer getType] ne "ROUTING"} continue
      lappend centres [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $centres]} { error "snap: [$inst getName] has no signal pin shape" }
  return $centres
}

# count a macro's signal pins that lie off the tracks
proc macro_pins_off {inst} {
  set block [$inst getBlock]
  set off 0
  foreach centre [snap_pin_centres $inst] {
    lassign $centre layer x y
    lassign [snap_pin_layers $block $layer] own upper horizontal
    if {$horizontal} {
      set miss [expr {[snap_track_delta $own 1 $y] != 0 || [snap_track_delta $upper 0 $x] != 0}]
    } else {
      set miss [expr {[snap_track_delta $own 0 $x] != 0 || [snap_track_delta $upper 1 $y] != 0}]
    }
    if {$miss} { incr off }
  }
  return $off
}

proc snap_macro_pins {inst} {
  set block [$inst getBlock]
  lassign [lindex [snap_pin_centres $inst] 0] layer x y
  lassign [snap_pin_layers $block $layer] own upper horizontal
  if {$horizontal} {
    set dy [snap_track_delta $own 1 $y]
    set dx [snap_track_delta $upper 0 $x]
  } else {
    set dx [snap_track_delta $own 0 $x]
    set dy [snap_track_delta $upper 1 $y]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
  $inst setPlacementStatus $status
  return [macro_pins_off $inst]
}
