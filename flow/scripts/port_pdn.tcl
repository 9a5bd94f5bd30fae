# Partition power grid

set start $::env(FLOW_BUILD)/$::env(LEVEL)/2_floorplan.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 follow the rows. M5 straps carry them to the top, whose
# M6 straps land on them, so M5 holds the grid's pins and nothing goes higher.
# Each strap joins every rail through a stack of vias whose M3 and M4 pads
# block routing, so the straps are kept sparse (supply_strap_pitch). A VDD and
# VSS pair every 10.8 um keeps the rail runs under 5.4 um and uses about 3%
# of M5.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $supply_strap_pitch -offset 1.5 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Keep cells from under the straps. Each strap joins every rail through a
# stack of vias whose M2 to M4 pads block both the pins of the cells beneath
# and the horizontal tracks across the strap. In route-port-4 all 19 markers
# that the detailed router left (signoff-port-3) lay within 0.2 um of a strap
# pair over u_admission (x = 23.1, 44.7, 55.5 um), and global route's
# overflow in route-port-5 filled the gcell column of the strap at x = 44.7 um.
# A placement blockage over each strap pair, widened by strap_keepout um on
# each side, holds the placers off it.
if {[info exists strap_keepout]} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  # merge the straps that stand within the keep-out of each other
  set margin [expr {round($strap_keepout * [$block getDbUnitsPerMicron])}]
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    set lo [expr {$lo - $margin}]
    set hi [expr {$hi + $margin}]
    if {[llength $merged] && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  set core [$block getCoreArea]
  foreach span $merged {
    lassign $span lo hi
    odb::dbBlockage_create $block [expr {max($lo, [$core xMin])}] [$core yMin] \
      [expr {min($hi, [$core xMax])}] [$core yMax]
  }
  # move the taps that stand in a keep-out to its west side, on the site grid
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach span $merged {
      lassign $span lo hi
      if {[$box xMax] <= $lo || [$box xMin] >= $hi} continue
      set x [expr {$lo - [$box getDX]}]
      set x [expr {$row_origin + (($x - $row_origin) / $site_width) * $site_width}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr moved
    }
  }
  puts "port_pdn: $moved taps moved out of the keep-out"
  if {[llength $merged] == 0} {
    error "port_pdn: no $supply_pin_layer strap found for the keep-out"
  }
  puts [format "port_pdn: %d placement blockages over the %s straps, %.3f um each side" \
    [llength $merged] $supply_pin_layer $strap_keepout]
}

# Check the straps and rails alone. The cells are not placed yet, so their
# supply pins are checked after placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $level_build/3_pdn.odb
