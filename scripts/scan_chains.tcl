# Scan chain table and netlist for the shift simulation

set project_root [pwd]
set level $::env(LEVEL)
set database $::env(DB)
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
read_db $database
set block [ord::get_db_block]
puts "scan_chains: $level from $database"

# Read the clocks from the level's SDC. Only the clocks are used, so a later
# constraint that matches nothing in an older database is reported and
# passed over. A clock that is missing shows as a chain's domain.
if {[catch {read_sdc $project_root/$sdc_file} message]} {
  puts "scan_chains: the SDC stopped at an error, and only the clocks before it are read: $message"
}
if {![llength [all_clocks]]} { error "scan_chains: no clocks in $sdc_file" }
set clock_names {}
foreach clock [all_clocks] { lappend clock_names [get_name $clock] }
puts "scan_chains: clocks [lsort $clock_names]"

# write the netlist without supply pins
write_verilog $::env(NETLIST)
puts "scan_chains: netlist of the database written to $::env(NETLIST)"

# map every clock source pin or port to its clock
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the pin or port that the SDC names as a clock source.
proc clock_domain {iterm} {
  global clock_of
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[dict exists $clock_of [$bterm getName]]} { return [dict get $clock_of [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $clock_of $pin_name]} { return [dict get $clock_of $pin_name] }
    set cell [[$inst getMaster] getName]
    if {[string match {ICG*} $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Find the next stage of a chain from a net, through buffers and inverters:
# a scan input, the scan input pin of a block, or an output port. Return the
# stage, the net that it continues on and the inversions on the way.
proc next_stage {net} {
  set stages {}
  set queue [list [list $net 0]]
  for {set index 0} {$index < [llength $queue] && $index < 256} {incr index} {
    lassign [lindex $queue $index] current inversions
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend stages [list port [$bterm getName] "" $inversions] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend stages [list block "[$inst getName]/$bit" [[$inst findITerm "scan_out\[$bit\]"] getNet] $inversions]
        }
      } elseif {$pin eq "SI"} {
        lappend stages [list flop $inst [[$inst findITerm QN] getNet] [expr {$inversions + 1}]]
      } elseif {[string match {BUF*} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue [list $output $inversions] }
      } elseif {[string match {INV*} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue [list $output [expr {$inversions + 1}]] }
      }
    }
  }
  return $stages
}

# trace every chain from its scan_in pin to its scan_out pin
set bits {}
foreach term [$block getBTerms] {
  if {[regexp "^${scan_in_port}\\\[(\\d+)\\\]$" [$term getName] -> bit]} { lappend bits $bit }
}
set bits [lsort -integer $bits]
if {![llength $bits]} { error "scan_chains: no $scan_in_port ports" }
set table [open $::env(CHAINS) w]
puts $table [format "%-5s %-10s %6s %10s  %-14s %-40s %s" bit domain flops inversions end first last]
set faults 0
foreach bit $bits {
  set net [[$block findBTerm "${scan_in_port}\[$bit\]"] getNet]
  set flops 0
  set inversions 0
  set domains {}
  set via ""
  set end ""
  set first -
  set last -
  while {$net ne "NULL" && $flops <= 10000} {
    # A flop's output can also drive logic and ports, so the chain follows
    # a scan input when there is one and ends at a port otherwise.
    set stages [next_stage $net]
    set links [lsearch -all -inline -not -index 0 $stages port]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $links] > 1} {
      set end "[llength $links] scan inputs after $flops flops"
      break
    }
    if {![llength $links]} {
      set end "no scan input or port after $flops flops"
      foreach port $ports {
        if {[lindex $port 1] eq "${scan_out_port}\[$bit\]"} {
          set end [lindex $port 1]
          set inversions [expr {$inversions + [lindex $port 3]}]
        }
      }
      break
    }
    lassign [lindex $links 0] kind what next_net stage_inversions
    set inversions [expr {$inversions + $stage_inversions}]
    if {$kind eq "block"} {
      lappend via $what
      set net $next_net
      continue
    }
    incr flops
    if {$first eq "-"} { set first [$what getName] }
    set last [$what getName]
    set domain [clock_domain [$what findITerm CLK]]
    if {$domain eq ""} { set domain unclocked }
    if {$domain ni $domains} { lappend domains $domain }
    set net $next_net
  }
  if {$end ne "${scan_out_port}\[$bit\]"} {
    puts "scan_chains: chain $bit does not reach ${scan_out_port}\[$bit\]: [expr {$end eq {} ? {no end within 10000 flops} : $end}]"
    set end broken
    incr faults
  }
  if {[llength $via]} { set domains [concat $domains [list "block:[join $via ,]"]] }
  set domain_text [expr {[llength $domains] ? [join $domains +] : "none"}]
  puts $table [format "%-5s %-10s %6d %10d  %-14s %-40s %s" $bit $domain_text $flops $inversions $end $first $last]
  puts [format "scan_chains: chain %2d  %-10s %5d flops, %d inversions" $bit $domain_text $flops $inversions]
}
close $table
if {$faults} {
  puts "scan_chains: $faults chains broken"
  exit 1
}
puts "scan_chains: [llength $bits] chains written to $::env(CHAINS)"
