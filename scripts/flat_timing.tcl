# Flat timing across the hierarchy

proc fail {message} {
  puts "flat: FAIL, $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# inputs
set top_netlist [need TOP_NETLIST]
set top_spef [need TOP_SPEF]
set port_netlist [need PORT_NETLIST]
set port_spef [need PORT_SPEF]
set corner [need CORNER]
set report_file [need OUT]
set project [need PROJECT_ROOT]
set library_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
foreach file [list $top_netlist $top_spef $port_netlist $port_spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not $corner" }

set insertion_limit 715.0
set skew_limit 100.0
set forward_limit 30.0
set related_clocks {clk_core clk_half clk_qtr}
set port_count 8

# Read one corner alone. With several loaded, generated clocks mix their
# latencies across corners.
set vt_list [lsort -unique [concat [need TOP_VT_LIST] [need PORT_VT_LIST]]]
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  foreach file [list \
      asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/$file
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $library_dir/$macro.lib
}

# link both levels, each partition copy with its own parasitics
puts "flat: reading the netlists at $corner"
read_verilog $port_netlist
read_verilog $top_netlist
link_design quillwort_bm
read_spef $top_spef
for {set index 0} {$index < $port_count} {incr index} {
  if {![llength [get_cells u_port$index]]} { fail "no instance u_port$index in $top_netlist" }
  read_spef -path u_port$index $port_spef
}

# sign-off's func mode with the tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $project/constraints/quillwort_bm.sdc
set_propagated_clock [all_clocks]

set report [open $report_file w]
proc line {text} {
  puts $text
  puts $::report $text
}
set failures {}
line "flat timing at $corner, func mode"

# Setup is judged at SS and hold at FF, each clock on its own.
set delay_type [expr {$corner eq "SS" ? "max" : "min"}]
set check_name [expr {$corner eq "SS" ? "setup" : "hold"}]
line "\n$check_name by capturing clock"
foreach clock {clk_core clk_half clk_qtr clk_thru pclk clk_half_out clk_qtr_out} {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay_type -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  # One path a group comes back, and the groups in no order of slack: on
  # route-top-8 the first of them read +510.3 ps for clk_core beside 1,862
  # failing endpoints. The worst is the least over all of them.
  set worst [find_timing_paths -to [get_clocks $clock] -path_delay $delay_type -group_path_count 1]
  if {![llength $worst]} {
    line [format "  %-13s no path" $clock]
    continue
  }
  set slack [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
  line [format "  %-13s worst %9.1f ps, %6d failing endpoints" $clock $slack [llength $paths]]
  if {$slack < 0 || [llength $paths] > 0} { lappend failures "$check_name $clock" }
}

# Find a register's clock pin from a pin of it. The path property
# endpoint_clock_pin crashes this OpenSTA on its second use.
proc clock_pin_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} { return "" }
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

# insertion delay
line "\ninsertion delay at the register clock pins (late, rising)"
foreach clock $related_clocks {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $pins]} { fail "no register clocked by $clock" }
  set top 0.0
  set sum 0.0
  set count 0
  set inside 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
    if {$arrival > $top} {
      set top $arrival
      set top_pin [get_full_name $pin]
    }
    if {[string match u_port* [get_full_name $pin]]} { incr inside }
  }
  if {!$count} { fail "no arrival at the $clock register clock pins" }
  set verdict [expr {$top <= $insertion_limit ? "pass" : "FAIL"}]
  line [format "  %-9s %6d pins (%d in partitions), mean %6.1f ps, max %6.1f ps at %s, limit %.0f: %s" \
    $clock $count $inside [expr {$sum / $count}] $top $top_pin $insertion_limit $verdict]
  if {$verdict eq "FAIL"} { lappend failures "insertion $clock" }
}

# Skew on the paths among the related clocks: the capture clock pin's
# arrival less the launch clock pin's, taken from the late arrival at both.
# The clock pins are found first, since reading an arrival can free the
# paths.
line "\nskew on paths among the related clocks (worst endpoint per path)"
foreach launch $related_clocks {
  foreach capture $related_clocks {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay_type \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      line [format "  %-8s to %-8s no path" $launch $capture]
      continue
    }
    set pairs {}
    foreach path $paths {
      set from [clock_pin_of [get_property $path startpoint]]
      set to [clock_pin_of [get_property $path endpoint]]
      if {$from eq "" || $to eq ""} continue
      lappend pairs $from $to
    }
    set path_count [llength $paths]
    unset paths
    set worst 0.0
    set worst_path ""
    foreach {from to} $pairs {
      set skew [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_path "[get_full_name $from] to [get_full_name $to]"
      }
    }
    set verdict [expr {abs($worst) <= $skew_limit ? "pass" : "FAIL"}]
    line [format "  %-8s to %-8s %6d paths, worst skew %+7.1f ps (%s), limit %.0f: %s" \
      $launch $capture $path_count $worst $worst_path $skew_limit $verdict]
    if {$verdict eq "FAIL"} { lappend failures "skew $launch to $capture" }
  }
}

# Forwarded clocks against the registers they serve: the rx input registers
# of the partitions for clk_half_out, the spill output registers for
# clk_qtr_out.
line "\nforwarded clocks: pin arrival against the mean arrival at the port registers"
set offsets {}
set stream_inputs [get_ports {port*_valid port*_data[*] port*_start port*_end port*_bytes[*] port*_queue[*]}]
set spill_outputs [get_ports {spill_valid spill_data[*] spill_lane_valid[*] spill_queue[*] spill_port[*] spill_epoch[*] spill_sop[*] spill_eop[*] spill_abort[*] spill_bytes[*]}]
foreach {clock direction ports} [list clk_half_out from $stream_inputs clk_qtr_out to $spill_outputs] {
  set clock_pins {}
  foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set point [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    set pin [clock_pin_of $point]
    if {$pin ne ""} { dict set clock_pins [get_full_name $pin] $pin }
  }
  if {![dict size $clock_pins]} { fail "no register served by $clock" }
  set sum 0.0
  dict for {name pin} $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set count [dict size $clock_pins]

  # the clock's arrival at the pin, read at the pin's driver
  set driver ""
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    if {[get_property $pin direction] eq "output"} { set driver $pin }
  }
  if {$driver eq ""} { fail "no driver of the $clock pin" }
  set pin_arrival [get_property $driver arrival_max_rise]
  if {$pin_arrival eq "" || $pin_arrival eq "INF"} { fail "no clock arrival at the $clock pin" }
  set offset [expr {$sum / $count - $pin_arrival}]
  dict set offsets $clock $offset
  set verdict [expr {abs($offset) <= $forward_limit ? "pass" : "FAIL"}]
  line [format "  %-13s pin %6.1f ps, %5d registers at %6.1f ps, offset %+6.1f ps, limit %.0f: %s" \
    $clock $pin_arrival $count [expr {$sum / $count}] $offset $forward_limit $verdict]
  if {$verdict eq "FAIL"} { lappend failures "offset $clock" }
}

# Time the port streams and the spill port against the forwarded clocks as
# the source and sink see them at the pins. The constraints count the port
# budgets from the mean register arrival, which the forwarded clock leads by
# its offset, so each slack moves by that offset: an input's setup gains it
# and its hold loses it, and an output's the other way round. OpenSTA cannot
# replace the input delays that the constraints set, so the slack is moved
# here instead.
line "\nport and spill paths timed against the forwarded clocks"
foreach {name clock direction ports sign} [list \
    "port inputs" clk_half_out from $stream_inputs 1 \
    "port ready" clk_half_out to [get_ports port*_ready] -1 \
    "spill ready" clk_qtr_out from [get_ports spill_ready] 1 \
    "spill outputs" clk_qtr_out to $spill_outputs -1] {
  set paths [find_timing_paths -$direction $ports -path_delay $delay_type -group_path_count 1]
  if {![llength $paths]} { fail "no path for the $name" }
  set slack [get_property [lindex $paths 0] slack]
  set shift [expr {$sign * [dict get $offsets $clock]}]
  if {$delay_type eq "min"} { set shift [expr {-$shift}] }
  set moved [expr {$slack + $shift}]
  line [format "  %-14s %s %9.1f ps against the mean arrival, %9.1f ps against %s" $name $check_name $slack $moved $clock]
  if {$moved < 0} { lappend failures "$check_name $name against $clock" }
}

close $report
if {[llength $failures]} {
  puts "flat: FAIL at $corner: [join $failures {, }]"
  exit 1
}
puts "flat: PASS at $corner"
exit 0
