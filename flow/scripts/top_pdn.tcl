# Top power grid

set start $::env(FLOW_BUILD)/$::env(LEVEL)/2_floorplan.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The cell rows take M1 and M2 rails and M5 straps as in the partition, then
# M6 and M7 straps that also cross the macros. The mesh on M8 and M9 carries
# the supply from the bumps and holds the pins. Vias between M6 and M7 and
# between M8 and M9 take a wider cut pitch, since pdngen's default arrays break
# the via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions bring their supply up to M5 pins, which the M6 straps take.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells qbm_port
add_pdn_connect -grid partitions -layers {M5 M6}

# The macros have M4 rails, joined to M6 through M5 straps over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check the straps and rails alone. The cells are not placed yet, so their
# supply pins are checked after placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $level_build/3_pdn.odb
