# Top filler cells

set start $::env(FLOW_BUILD)/$::env(LEVEL)/10_antenna.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Fill the row gaps with the fillers of every Vt, since a gap next to a cell
# of one Vt takes a filler of the same Vt. Decap cells are left out, since
# after routing they can break spacing to the wires.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $level_build/11_fill.odb
