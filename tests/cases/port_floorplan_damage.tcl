# Damaged partition floorplan

# Each edit breaks one target of the floorplan check: a west pin moved to the
# east edge, scan chain 0 cut after its first flop, and a keep-out laid over
# placed cells.
set project_root [pwd]
set level qbm_port
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# move rx_valid to the east edge
set die [$block getDieArea]
set term [$block findBTerm rx_valid]
set box [$term getBBox]
place_pin -pin_name rx_valid -layer $pin_layer -location [list [expr {[$die xMax] / 1e3}] [expr {[$box yMin] / 1e3}]] \
  -force_to_die_boundary
puts "damage: rx_valid moved to the east edge"

# cut chain 0 after its first flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
for {set depth 0} {$depth < 8 && $first eq ""} {incr depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set cut 0
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    incr cut
  }
}
puts "damage: chain 0 cut after [$first getName] ($cut scan inputs freed)"

# lay a keep-out over the middle of the partition
odb::dbBlockage_create $block 90000 20000 110000 30000
puts "damage: keep-out laid over placed cells"

write_db $::env(DAMAGED_DB)
