# Top macro pin route trial

# Route only the nets of some bank macros on the globally routed top, to
# find why the detailed router cannot leave a macro's pins. Every other
# signal net and cell is removed, and nothing is written back.
set start $::env(FLOW_BUILD)/$::env(LEVEL)/8_groute.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set banks [expr {[info exists ::env(TRIAL_BANKS)] ? $::env(TRIAL_BANKS) : "10 11"}]
set tag [expr {[info exists ::env(TRIAL_TAG)] ? $::env(TRIAL_TAG) : "trial"}]

# keep the lower macros of the banks and their nets
set macros {}
foreach bank $banks {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank/u_lower/" [$inst getName]]} {
      lappend macros $inst
    }
  }
}
if {[llength $macros] != [llength $banks]} { error "trial: [llength $macros] macros found for banks $banks" }
set kept_nets [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set kept_nets [$net getName] 1 }
  }
}
set kept_cells [dict create]
foreach net [$block getNets] {
  if {![dict exists $kept_nets [$net getName]]} continue
  foreach iterm [$net getITerms] { dict set kept_cells [[$iterm getInst] getName] 1 }
}

# remove the rest, the partitions included
set doomed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $kept_nets [$net getName]]} { lappend doomed $net }
}
foreach net $doomed {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
set doomed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in {fakeram_256x128 fakeregfile_128x64}} continue
  if {![$master isBlock] && [dict exists $kept_cells [$inst getName]]} continue
  lappend doomed $inst
}
foreach inst $doomed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "trial: banks $banks, [dict size $kept_nets] nets and [llength [$block getInsts]] instances left"

# move the first macro by TRIAL_MOVE dbu in x
if {[info exists ::env(TRIAL_MOVE)]} {
  set macro [lindex $macros 0]
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x + $::env(TRIAL_MOVE)}] $y
  $macro setPlacementStatus FIRM
  puts "trial: [$macro getName] moved to [$macro getLocation]"
}

# put the kept macros' pins on the tracks
if {[info exists ::env(TRIAL_SNAP)] && $::env(TRIAL_SNAP)} {
  source $::env(PROJECT_ROOT)/flow/scripts/macro_snap.tcl
  foreach macro $macros {
    set before [$macro getLocation]
    set off [snap_macro_pins $macro]
    puts "trial: [$macro getName] moved from $before to [$macro getLocation], $off signal pins off the tracks"
    if {$off} { error "trial: [$macro getName] has $off signal pins off the tracks" }
  }
}

# remove the supply wires
if {[info exists ::env(TRIAL_NO_PDN)] && $::env(TRIAL_NO_PDN)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
  puts "trial: supply wires removed"
}

# route
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Move the detailed router's grid by TRIAL_GRID dbu in x. The global router
# keeps the grid that the database holds, so it is moved after it.
if {[info exists ::env(TRIAL_GRID)]} {
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] x0 count step
  lassign [$grid getGridPatternY 0] y0 count_y step_y
  $grid resetGrid
  $grid addGridPatternX [expr {$x0 + $::env(TRIAL_GRID)}] [expr {$count - 1 - $::env(TRIAL_GRID) / $step}] $step
  $grid addGridPatternY $y0 $count_y $step_y
}
puts "trial: gcell grid x [[$block getGCellGrid] getGridPatternX 0]"

# DRT-0255 stops the router, which is the result looked for here.
if {[catch {detailed_route -droute_end_iter 1 -output_drc $level_build/reports/macro_trial_${tag}_drc.rpt -verbose 1} message]} {
  puts "trial: router stopped: $message"
} else {
  puts "trial: router finished"
}
