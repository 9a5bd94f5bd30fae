# Clock insertion and skew report

set project_root $::env(PROJECT_ROOT)
set level $::env(LEVEL)
set database $::env(DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_file $::env(REPORT)
set related_path_count 200
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/platform.tcl
set failures 0
set lines {}

proc say {line} {
  global lines
  puts "clock_report: $line"
  lappend lines $line
}

proc fail {section reason} {
  global failures lines
  puts "clock_report: FAIL, $section: $reason"
  lappend lines "FAIL, $section: $reason"
  incr failures
}

# read the database and its parasitics, then the SDC with the tree built
say "$level from $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "clock_report: no block in $database" }
source $platform_dir/setRC.tcl
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
if {$spef ne ""} {
  read_spef $spef
  say "parasitics from $spef"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}
set ::clock_tree_built 1
read_sdc $project_root/$sdc_file
set_propagated_clock [all_clocks]
say "SS corner, late (max) rising arrivals in ps"

# A clock tree exists only if no register clock pin sits on the net of its
# clock pin.
foreach port {clk_core clk_half clk_qtr clk_thru pclk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { incr direct }
  }
  if {$direct} {
    fail tree "$direct register or macro clock pins on the $port pin's net, no tree built"
  } else {
    say "tree: $port pin drives [llength [$net getITerms]] tree pins"
  }
}

# sort the register clock pins by clock
set domains {clk_core clk_half clk_qtr clk_thru pclk}
foreach clock $domains { set late($clock) {} }
set sram_arrivals {}
set partition_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_names} { lappend partition_cells [[$inst getMaster] getName] }
}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set macro [expr {$cell in $macro_names}]

  # The partitions read as timing views count as registers here, but they
  # are reported from their clock pins below.
  if {$cell in $partition_cells} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {$name ni $domains} continue
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      fail $name "no arrival at [get_full_name $pin]"
      continue
    }
    if {$macro} {
      lappend sram_arrivals [list $name $arrival [get_full_name $pin]]
    } else {
      lappend late($name) $arrival
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion and spread by domain
say [format "%-10s %8s %8s %8s %8s %8s" domain registers min mean max spread]
foreach clock $domains {
  if {![llength $late($clock)]} {
    fail $clock "no register clock pin reached"
    continue
  }
  set low [tcl::mathfunc::min {*}$late($clock)]
  set high [tcl::mathfunc::max {*}$late($clock)]
  set insertion($clock) [mean $late($clock)]
  say [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $late($clock)] $low $insertion($clock) $high [expr {$high - $low}]]
}

# SRAM clock pins against their domain's mean
if {[llength $macro_names]} {
  if {![llength $sram_arrivals]} {
    fail sram "no SRAM clock pin reached by a clock"
  } else {
    set values {}
    foreach entry $sram_arrivals { lappend values [lindex $entry 1] }
    set clock [lindex [lindex $sram_arrivals 0] 0]
    set offset ""
    if {[info exists insertion($clock)]} { set offset [format ", mean %+.1f from the %s registers" [expr {[mean $values] - $insertion($clock)}] $clock] }
    say [format "sram: %d clock pins from %.1f to %.1f ps%s" [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] $offset]
  }
}

# Partition clock pins, and the partitions' registers estimated from them
# with the partition's own insertion. The partition is read as its abstract.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qbm_port"} { lappend partitions [$inst getName] }
}
set partition_means {}
foreach clock {clk_core clk_half} {
  set values {}
  foreach partition [lsort -dictionary $partitions] {
    set pin [get_pins $partition/$clock]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      fail partitions "no arrival at $partition/$clock"
      continue
    }
    lappend values $arrival
    if {$clock eq "clk_half"} { lappend partition_means [expr {$arrival + $partition_clock_insertion}] }
  }
  if {[llength $values]} {
    say [format "partitions: %s pins of %d partitions from %.1f to %.1f ps, spread %.1f" $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  } elseif {[llength $partitions]} {
    fail partitions "no $clock pin measured"
  }
}

# Top registers on the partition pins: those whose data pin a partition
# output reaches, and those whose output reaches a partition input, through
# buffers and inverters only.
proc is_repeater {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match BUF* $cell] || [string match INV* $cell]}]
}

proc is_register {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match *DFF* $cell] || [string match SDF* $cell]}]
}

proc registers_after {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[registers_after [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc registers_before {net depth} {
  if {$net eq "NULL" || $depth > 8} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} { return [list $inst] }
    if {[is_repeater $inst]} { return [registers_before [[$inst findITerm A] getNet] [expr {$depth + 1}]] }
  }
  return {}
}

if {[llength $partitions]} {
  set port_registers [dict create]
  foreach partition $partitions {
    foreach iterm [[$block findInst $partition] getITerms] {
      if {[[$iterm getMTerm] getName] in {clk_core clk_half} || [$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set registers [registers_after $net 0]
      } else {
        set registers [registers_before $net 0]
      }
      foreach inst $registers { dict set port_registers [$inst getName] 1 }
    }
  }
  set values {}
  foreach name [dict keys $port_registers] {
    lappend values [get_property [sta::find_pin $name/CLK] arrival_max_rise]
  }
  if {![llength $values] || ![llength $partition_means]} {
    fail port_registers "no top register found on the partition pins"
  } else {
    set top_mean [mean $values]
    set all [concat $partition_means [list $top_mean]]
    say [format "port registers: %d top registers, mean %.1f ps; partitions' registers estimated %.1f to %.1f ps (pins + %.1f)" \
      [llength $values] $top_mean [tcl::mathfunc::min {*}$partition_means] [tcl::mathfunc::max {*}$partition_means] \
      $partition_clock_insertion]
    say [format "port registers: spread of mean arrivals %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}

# Insertion of the whole clk_core family against the limit, the partitions'
# registers taken as their clock pins plus the partition's own mean
# insertion. The abstract gives no spread inside a partition.
set family {}
foreach clock {clk_core clk_half clk_qtr} { lappend family {*}$late($clock) }
set partition_registers {}
foreach partition $partitions {
  foreach clock {clk_core clk_half} {
    set arrival [get_property [get_pins $partition/$clock] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e20} {
      lappend partition_registers [expr {$arrival + $partition_clock_insertion}]
    }
  }
}
if {![llength $family]} {
  fail family "no clk_core-family register reached"
} else {
  set all [concat $family $partition_registers]
  say [format "family: %d top registers mean %.1f, max %.1f ps; with %d partition clock pins (+ %.1f) max %.1f ps" \
    [llength $family] [mean $family] [tcl::mathfunc::max {*}$family] [llength $partition_registers] \
    $partition_clock_insertion [tcl::mathfunc::max {*}$all]]
}

# Skew by the timer's own report, one section for each capturing clock.
proc timer_skews {check} {
  global report_file
  set file [file join [file dirname $report_file] clock_report_skew.[pid].txt]
  report_clock_skew -$check > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set found [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)\s*$} $line -> clock]} continue
    if {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew\s*$} $line -> value]} { dict set found $clock $value }
  }
  return $found
}
foreach check {setup hold} {
  set skews [timer_skews $check]
  foreach clock $domains {
    if {![dict exists $skews $clock]} {
      fail skew "no $check skew reported for $clock"
      continue
    }
    say [format "skew: %-10s %-5s %7.1f ps (report_clock_skew)" $clock $check [dict get $skews $clock]]
  }
}

# Skew on the worst paths between each pair of the related clocks: the
# capturing register's clock arrival less the launching register's.
set related {clk_core clk_half clk_qtr}
set register_names [dict create]
foreach cell [all_registers -cells] {
  if {[string match ICG* [get_property $cell ref_name]] || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
  dict set register_names [get_full_name $cell] 1
}
set paired 0
set worst_pair 0.0
foreach from $related {
  foreach to $related {
    puts "clock_report: paths from $from to $to"
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count $related_path_count -endpoint_path_count 1]
    # Take every name from the path ends before any other query. An arrival
    # read in between can update the search and free the paths, and reading
    # one of them then crashed the timer (signal 11, clk_half to clk_core on
    # cts-top-9).
    set pairs {}
    foreach end $ends {
      lappend pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    set skews {}
    foreach pair $pairs {
      lassign [lmap point $pair {file dirname $point}] launch capture
      if {![dict exists $register_names $launch] || ![dict exists $register_names $capture]} continue
      set launch [sta::find_pin $launch/CLK]
      set capture [sta::find_pin $capture/CLK]
      lappend skews [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    }
    if {![llength $skews]} {
      say [format "related: %-8s to %-8s no register-to-register path" $from $to]
      continue
    }
    incr paired
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set worst_pair [expr {max($worst_pair, abs($low), abs($high))}]
    say [format "related: %-8s to %-8s %4d worst paths, skew %+7.1f to %+7.1f ps" $from $to [llength $skews] $low $high]
  }
}
if {!$paired} {
  fail related "no path among [join $related {, }]"
} else {
  say [format "related: largest skew on the worst paths among %s %.1f ps" [join $related {, }] $worst_pair]
}

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
if {$failures} {
  puts "clock_report: FAIL, $failures sections not produced or without a tree, see $report_file"
  exit 1
}
puts "clock_report: every section produced, written to $report_file"
