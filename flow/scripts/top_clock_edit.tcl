# Clock tree editing for the top's tree stages

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name]}]
}

# Put a buffer at a point, driven by a net, and return its new output net.
# The trunk is built by hand so that the tree builder never sees it.
proc add_buffer {name master_name x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Put buffers in series ahead of one input pin, at its cell.
set pad_count 0
proc pad_input {iterm count} {
  global clock_delay_buffer pad_count
  lassign [center [$iterm getInst]] x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    $iterm disconnect
    set output [add_buffer clk_pad_$pad_count $clock_delay_buffer [expr {$x - 1.0}] $y $net]
    $iterm connect $output
    incr pad_count
  }
}

proc worst_arrival {pins} {
  set worst -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} { error "cts: no clock arrival at [get_full_name $pin]" }
    set worst [expr {max($worst, $arrival)}]
  }
  return $worst
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the register and macro clock pins below a clock net, through
# buffers and clock gates.
proc register_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set output NULL
    if {[string match ICG* $cell]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[is_register $inst] || [$master isBlock]} {
      lappend found $iterm
    }
    if {$output ne "NULL"} { lappend found {*}[register_iterms $output] }
  }
  return $found
}

# Find the cell output that drives a net.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: net [$net getName] has no driver"
}

# Bring the timer up to date after the tree builder, with the constraints
# read again.
proc update_clocks {} {
  global sdc_file
  read_sdc $::env(PROJECT_ROOT)/$sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

