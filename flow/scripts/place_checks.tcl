# Checks on a placed level

set start $::env(FLOW_BUILD)/$::env(LEVEL)/5_place.odb
set read_constraints 0
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# read the SDC that the make target names
puts "place_checks: constraints $::env(SDC_FILE)"
read_sdc $::env(PROJECT_ROOT)/$::env(SDC_FILE)
set failures 0

# look for unclocked registers and unconstrained endpoints
set setup_report $level_build/reports/place_checks_setup.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  puts "place_checks: check_setup is not clean, see $setup_report"
  incr failures
} else {
  puts "place_checks: check_setup is clean"
}

# look for illegal placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "place_checks: check_placement failed: $message"
  incr failures
} else {
  puts "place_checks: placement is legal"
}

# look for supply pins left off the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "place_checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "place_checks: $unconnected supply pins are unconnected"
  incr failures
} else {
  puts "place_checks: every supply pin is connected"
}

if {$failures > 0} {
  puts "place_checks: FAILED, $failures checks"
  exit 1
}
puts "place_checks: passed"
