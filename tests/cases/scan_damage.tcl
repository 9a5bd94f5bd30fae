# Damaged database for the scan shift check

# The scan enable of the middle flop of one chain is tied low, so in shift
# it loads its functional input. The chain still traces whole from scan_in
# to scan_out, and only the shift can show the fault.
set project_root [pwd]
set level $::env(LEVEL)
set chain_bit $::env(CHAIN)
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]

# walk the chain to its middle flop
set net [[$block findBTerm "scan_in\[$chain_bit\]"] getNet]
set chain {}
while {[llength $chain] < 5000} {
  set next ""
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $next eq ""} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm QN] getNet]
}
if {[llength $chain] < 3} { error "damage: chain $chain_bit has [llength $chain] flops" }
set middle [expr {[llength $chain] / 2}]
set victim [lindex $chain $middle]

# tie its scan enable low
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] damage_tie_lo]
set low [odb::dbNet_create $block damage_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $low
puts "damage: scan enable of [$victim getName], flop [expr {$middle + 1}] of [llength $chain] in chain $chain_bit, tied low"

write_db $::env(DAMAGED_DB)
