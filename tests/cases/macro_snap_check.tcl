# Memory pin track check

# Place one memory off the tracks in a small block, and expect the track
# check to count its pins and the snap to clear them.
set project_root [pwd]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip snap_check]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 60000 120000]
source $platform_dir/openRoad/make_tracks.tcl
source $project_root/flow/scripts/macro_snap.tcl

set failures 0
foreach orient {R0 MY} {
  set inst [odb::dbInst_create $block [$db findMaster fakeram_256x128] memory_$orient]
  $inst setOrient $orient
  $inst setLocation 10004 10010
  $inst setPlacementStatus FIRM

  # count the pins of the misplaced memory
  set off [macro_pins_off $inst]
  puts "macro_snap_check: $orient at [$inst getLocation], $off signal pins off the tracks"
  if {$off == 0} {
    puts "macro_snap_check: FAIL the check found no pin off the tracks"
    incr failures
  }

  # snap it and count again
  set off [snap_macro_pins $inst]
  puts "macro_snap_check: $orient snapped to [$inst getLocation], $off signal pins off the tracks"
  if {$off != 0} {
    puts "macro_snap_check: FAIL $off pins still off the tracks"
    incr failures
  }
  odb::dbInst_destroy $inst
}
if {$failures} { error "macro_snap_check: $failures failures" }
puts "macro_snap_check: passed"
