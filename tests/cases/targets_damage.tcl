# Damaged databases for the target checks

# At either level two of every five cells take their SLVT twin. The
# partition's outline loses a fifth of its width, which puts the utilization
# above its band, and at the top u_port4 moves 2 um north, which widens the
# channel below it to 12 um.
set project_root [pwd]
set level $::env(LEVEL)
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# load the SLVT abstracts when the level does not use them
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# swap two of every five cells to SLVT
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match {*_SL} $name]} continue
  incr index
  if {$index % 5 >= 2} continue
  set twin [$db findMaster [regsub {_(L|R)$} $name _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "damage: $swapped cells swapped to SLVT"

if {$level eq "qbm_port"} {
  # narrow the outline by a fifth
  set die [$block getDieArea]
  set narrow [odb::Rect]
  $narrow init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dx] * 4 / 5}] [$die yMax]
  $block setDieArea $narrow
  puts [format "damage: outline narrowed to %.2f um" [expr {[$narrow dx] / double($dbu)}]]
} else {
  # move u_port4 north
  set inst [$block findInst u_port4]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 2 * $dbu}]
  puts "damage: u_port4 moved 2 um north"
}

write_db $::env(DAMAGED_DB)
