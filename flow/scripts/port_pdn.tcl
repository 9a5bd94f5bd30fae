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

# Check the straps and rails alone. The cells are not placed yet, so their
# supply pins are checked after placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $level_build/3_pdn.odb
