# Placed top in sign-off's modes

set start $::env(FLOW_BUILD)/$::env(LEVEL)/5_place.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Read the SDC as sign-off does in one mode and time at the slow corner with
# ideal clocks and placement parasitics. MODES_SDC names another SDC,
# relative to the root.
set mode $::env(MODE)
set ::SIGNOFF_MODE $mode
set constraints [expr {[info exists ::env(MODES_SDC)] ? $::env(MODES_SDC) : $sdc_file}]
read_sdc $::env(PROJECT_ROOT)/$constraints
estimate_parasitics -placement
set report [open $level_build/reports/modes_$mode.rpt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "modes: $mode from $start with $constraints"

# Count the registers that no rising clock edge reaches. A constant on a
# clock gate's enable or test pin stops the edge in OpenSTA while the clock
# pin still names its clock, and check_setup then lists the register's data
# pins as unconstrained, not its clock pin as unclocked. So every register
# clock pin is asked for a rising arrival. Every register here is
# rising-edge triggered.
set registers 0
set unclocked {}
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK" || [get_property $pin direction] ne "input"} continue
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || $arrival < -1e20} {
      lappend unclocked [get_full_name $cell]
    }
  }
}
if {$registers == 0} { error "modes: no register clock pin found" }
say [format "modes: %s, %d of %d register clock pins without a clock%s" $mode [llength $unclocked] $registers \
  [expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]]

# Keep check_setup's own report beside it and count its warnings.
check_setup -verbose > $level_build/reports/modes_${mode}_check_setup.rpt
set handle [open $level_build/reports/modes_${mode}_check_setup.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: (There (?:is|are) \d+ .*)$} $line -> warning]} { say "modes: $mode, check_setup: $warning" }
}
close $handle

# worst and total negative setup slack for each clock's path group
set groups {}
foreach clock [all_clocks] { lappend groups [get_name $clock] }
foreach group [lsort $groups] {
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 200000 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set worst 1e9
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  say [format "modes: %s %-12s setup worst %8.1f ps, total %10.1f ps, %d of %d endpoints failing" \
    $mode $group $worst $total $failing [llength $ends]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {input_pin fanout capacitance} \
  > $level_build/reports/modes_${mode}_paths.rpt

if {[llength $unclocked]} {
  puts "modes: FAIL, [llength $unclocked] registers without a clock in $mode"
  exit 1
}
puts "modes: every register has a clock in $mode"
