# Filler cells

set start $::env(FLOW_BUILD)/$::env(LEVEL)/10_antenna.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Fill the row gaps with the fillers of every Vt, since a gap next to an RVT
# cell takes an RVT filler (DPL-0050 with LVT fillers alone). Decap cells are
# left out, since after routing they can break spacing to the wires.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
# Take the keep-outs over the M5 straps away first, so that fillers close
# the row gaps under them. Each gap split the n-well, and 926 well segments
# between two straps reached no tap in sign-off's LVS.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $level_build/11_fill.odb
