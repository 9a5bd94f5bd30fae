# Filler cells

set start $::env(FLOW_BUILD)/$::env(LEVEL)/10_antenna.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Fill the row gaps with the primary Vt's fillers. Decap cells are left out,
# since after routing they can break spacing to the wires.
set primary [lindex $vt_tags 0]
filler_placement [list FILLER_ASAP7_75t_$primary FILLERxp5_ASAP7_75t_$primary]
check_placement -verbose
global_connect

write_db $level_build/11_fill.odb
