# quillwort_bm constraints

# Select the mode. Sign-off sets SIGNOFF_MODE, and only in its func mode are
# test_mode and scan_en held, both at 0. The flow leaves it unset and times
# func with both pins free, so that no clock gate sees a constant that stops
# its clock and shift paths stay visible to repair. Shift leaves them free
# too: OpenSTA passes no clock edge through an ICG whose SE is held at 1, and
# every gate's SE is test_mode or scan_en, so holding them there would leave
# every gated register unclocked. Shift therefore times the functional paths
# as well as the chains, at the shift period.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode ""
}
set in_flow [expr {$mode eq ""}]
set hold_test_pins [expr {$mode eq "func"}]
if {$in_flow} {
  set mode func
} elseif {$mode ni {func shift}} {
  error "quillwort_bm.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# Find the GCLK pins of the gates of one kind in the clock groups. The layout
# is read flat, so the gates are found by cell and name, never by module pin.
proc gate_outputs {kind} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {![string match "u_cg_*g_${kind}.u_gate_${kind}*" [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "GCLK"} { lappend pins $pin }
    }
  }
  if {![llength $pins]} { error "quillwort_bm.sdc: no $kind clock gate found" }
  return $pins
}

# Find the clock pins of the registers whose full names match a pattern.
proc register_clock_pins {pattern} {
  set pins {}
  foreach cell [all_registers -cells] {
    if {![string match $pattern [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
    }
  }
  if {![llength $pins]} { error "quillwort_bm.sdc: no register matches $pattern" }
  return $pins
}

proc forward_gate {kind} {
  foreach pin [gate_outputs $kind] {
    if {[string match "u_cg_fwd*" [get_full_name $pin]]} { return $pin }
  }
  error "quillwort_bm.sdc: no forwarding gate for $kind"
}

# clocks, in ps like the rest of the file
if {$mode eq "func"} {
  set core_period 889
  set thru_period 1000
} else {
  set core_period 10000
  set thru_period 10000
}
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name clk_thru -period $thru_period [get_ports clk_thru]

# The divided clocks leave the matched gate groups, one gate of each kind a
# group. A half gate opens on every second clk_core edge and a quarter gate
# on every fourth, each for the high phase of clk_core only. In shift every
# gate is held open and passes clk_core.
if {$mode eq "func"} {
  set half_edges {1 2 5}
  set qtr_edges {1 2 9}
} else {
  set half_edges {1 2 3}
  set qtr_edges {1 2 3}
}
create_generated_clock -name clk_half -source [get_ports clk_core] -edges $half_edges [gate_outputs half]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges $qtr_edges [gate_outputs qtr]

# forwarded clocks, each from its own gate in u_cg_fwd
create_generated_clock -name clk_half_out -source [forward_gate half] -master_clock clk_half -divide_by 1 \
  [get_ports clk_half_out]
create_generated_clock -name clk_qtr_out -source [forward_gate qtr] -master_clock clk_qtr -divide_by 1 \
  [get_ports clk_qtr_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
if {$mode eq "func"} {
  set_clock_uncertainty -setup 25 [get_clocks clk_core]
  set_clock_uncertainty -setup 50 [get_clocks {clk_half clk_half_out}]
  set_clock_uncertainty -setup 100 [get_clocks {clk_qtr clk_qtr_out}]
  set_clock_uncertainty -setup 30 [get_clocks clk_thru]
  set_clock_uncertainty -setup 100 [get_clocks pclk]
} else {
  set_clock_uncertainty -setup 100 [all_clocks]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins in sign-off's func mode, where scan is off and every
# gate follows its enable.
if {$hold_test_pins} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads, in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set half_ports [at_mean_arrival clk_half]
set qtr_ports [at_mean_arrival clk_qtr]
set thru_ports [at_mean_arrival clk_thru]
set apb_ports [at_mean_arrival pclk]

# west, port streams on clk_half
set stream_inputs [get_ports {port*_valid port*_data[*] port*_start port*_end port*_bytes[*] port*_queue[*]}]
set_input_delay {*}$half_ports -max 800 $stream_inputs
set_input_delay {*}$half_ports -min 0 $stream_inputs
set_output_delay {*}$half_ports -max 800 [get_ports port*_ready]
set_output_delay {*}$half_ports -min 0 [get_ports port*_ready]

# east, dequeue on clk_core
set_input_delay {*}$core_ports -max 355 [get_ports {deq_req_valid deq_req_queue[*]}]
set_input_delay {*}$core_ports -min 0 [get_ports {deq_req_valid deq_req_queue[*]}]
set dequeue_outputs [get_ports {deq_req_ready deq_valid deq_data[*] deq_sop deq_eop deq_abort deq_bytes[*] deq_queue[*] deq_epoch[*] deq_empty}]
set_output_delay {*}$core_ports -max 445 $dequeue_outputs
set_output_delay {*}$core_ports -min 0 $dequeue_outputs

# south, spill to the HBM controller on clk_qtr
set_input_delay {*}$qtr_ports -max 1600 [get_ports spill_ready]
set_input_delay {*}$qtr_ports -min 0 [get_ports spill_ready]
set spill_outputs [get_ports {spill_valid spill_data[*] spill_lane_valid[*] spill_queue[*] spill_port[*] spill_epoch[*] spill_sop[*] spill_eop[*] spill_abort[*] spill_bytes[*]}]
set_output_delay {*}$qtr_ports -max 1950 $spill_outputs
set_output_delay {*}$qtr_ports -min 0 $spill_outputs

# Reset gating of the divided-clock outputs. portN_ready is gated with the
# rst_out_n register of u_cg_portN, and spill_valid and spill_lane_valid with
# that of u_cg_south. These are clk_core registers, but each rises only on
# the clk_qtr edge at which the domains leave reset (asserted in
# qbm_clock_group), so its path to a clk_half pin has two clk_core cycles and
# to a clk_qtr pin four, with hold on the launching edge. It falls at any
# clk_core edge, but only in reset, while rst_core_n holds the same pins low
# for its minimum length. In shift these registers shift every cycle and the
# clocks are not divided, so the paths keep one cycle there.
if {$mode eq "func"} {
  set port_reset_copies [register_clock_pins u_cg_port*/rst_out*]
  set_multicycle_path 2 -setup -start -from $port_reset_copies -to [get_ports port*_ready]
  set_multicycle_path 1 -hold -start -from $port_reset_copies -to [get_ports port*_ready]
  set spill_reset_copy [register_clock_pins u_cg_south/rst_out*]
  set_multicycle_path 4 -setup -start -from $spill_reset_copy -to [get_ports {spill_valid spill_lane_valid[*]}]
  set_multicycle_path 3 -hold -start -from $spill_reset_copy -to [get_ports {spill_valid spill_lane_valid[*]}]
}

# Reset of the clk_qtr flops in the north and south bands. Each of u_cg_north
# and u_cg_south keeps a clk_core copy (rst_qtr_q) that rises only on a clk_qtr
# edge, the one before the release edge, and falls only in reset, after the
# qtr gate has shut. The clock group asserts that no clk_qtr edge follows a
# change within three clk_core cycles, so its paths to clk_qtr flops and gate
# enables have four clk_core cycles, with hold on the launching edge. In shift
# the clocks are not divided and the paths keep one cycle.
if {$mode eq "func"} {
  set qtr_reset_copies [register_clock_pins u_cg_*rst_qtr*]
  set_multicycle_path 4 -setup -start -from $qtr_reset_copies -to [get_clocks clk_qtr]
  set_multicycle_path 3 -hold -start -from $qtr_reset_copies -to [get_clocks clk_qtr]
}

# north to south, pass-through on clk_thru
set_input_delay {*}$thru_ports -max 450 [get_ports thru_in*]
set_input_delay {*}$thru_ports -min 0 [get_ports thru_in*]
set_output_delay {*}$thru_ports -max 450 [get_ports thru_out*]
set_output_delay {*}$thru_ports -min 0 [get_ports thru_out*]

# north, APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_ports -max 4000 $apb_inputs
set_input_delay {*}$apb_ports -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_ports -max 4000 $apb_outputs
set_output_delay {*}$apb_ports -min 0 $apb_outputs

# North, test pins. The tester changes and samples them only at the shift
# rate, so in func they keep 10% of their clock's cycle outside and in shift
# 4,000 ps of the 10 ns cycle. The scan stage gives the top's pclk chain
# scan_in[50] and scan_out[50], and its clk_thru chain bit 51. Every other
# chain, the partitions' included, shifts on a clk_core family clock.
proc test_delay {clock} {
  global mode
  if {$mode eq "shift"} { return 4000 }
  return [expr {round(0.1 * [get_property [get_clocks $clock] period])}]
}
set core_test_inputs {}
foreach port [get_ports {scan_en test_mode scan_in[*]}] {
  if {[get_name $port] ni {scan_in[50] scan_in[51]}} { lappend core_test_inputs $port }
}
set core_test_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_name $port] ni {scan_out[50] scan_out[51]}} { lappend core_test_outputs $port }
}
foreach {ports_in ports_out clock timing} [list \
    $core_test_inputs $core_test_outputs clk_core $core_ports \
    [get_ports {scan_in[50]}] [get_ports {scan_out[50]}] pclk $apb_ports \
    [get_ports {scan_in[51]}] [get_ports {scan_out[51]}] clk_thru $thru_ports] {
  set delay [test_delay $clock]
  set_input_delay {*}$timing -max $delay $ports_in
  set_input_delay {*}$timing -min 0 $ports_in
  set_output_delay {*}$timing -max $delay $ports_out
  set_output_delay {*}$timing -min 0 $ports_out
}

# In shift, hold scan_en at 1 on the SE pins of the pclk and clk_thru scan
# flops. scan_en is timed on clk_core, so its path to these flops would be a
# crossing, bounded by one clk_core period against its input delay of 4,000
# ps. The rest of scan_en stays free (see the mode selection). Before the
# scan stage these flops have no SE pin and there is no chain to hold.
if {$mode eq "shift"} {
  set async_enables {}
  foreach clock {pclk clk_thru} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SE"} { lappend async_enables $pin }
      }
    }
  }
  if {[llength $async_enables]} {
    set_case_analysis 1 $async_enables
  }
}

# Asynchronous inputs and crossings

# rst_core_n asserts asynchronously into the reset synchroniser of the clock
# generator and the APB side's core-reset synchroniser. Bound it by one
# clk_core period and drop its hold check, since it has no clock.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_core_n also forces the ready and valid outputs low through a gate, with
# no register. OpenSTA takes a bound to an output port less its output delay,
# which leaves these paths 89 ps to the ready pins and a negative bound to
# spill_valid, and a bound to the gate's own pin would stop the timing of the
# functional paths through it. These pin-to-pin paths are therefore left out,
# and the minimum reset length covers them.
set_false_path -from [get_ports rst_core_n] -to [get_ports {port*_ready deq_req_ready deq_valid spill_valid spill_lane_valid[*]}]

# rst_apb_n asserts asynchronously into the APB reset synchroniser.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# pclk is asynchronous to the clk_core family. Every crossing goes through a
# two-flop synchroniser or takes held data behind one, so each path is bounded
# by one clk_core period and has no hold check.
set core_family [get_clocks {clk_core clk_half clk_qtr}]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to $core_family
set_false_path -hold -from [get_clocks pclk] -to $core_family
set_max_delay 889 -ignore_clock_latency -from $core_family -to [get_clocks pclk]
set_false_path -hold -from $core_family -to [get_clocks pclk]

# The flow times scan_en and test_mode in func, where sign-off holds them at
# 0. They change only at the shift rate, so their paths get the shift budget
# here: seven clk_core cycles (6,223 ps) within the clk_core family, against
# the 6,000 ps that shift leaves after its input delay of 4,000 ps, with hold
# on the launching edge, and the same bound to the pclk and clk_thru flops,
# which these clk_core-timed pins reach as a crossing. Sign-off times these
# paths in shift, where the pclk and clk_thru flops have their SE held.
# Testbench assertions hold the tester to this. The functional testbench
# fails any run in which either pin leaves 0, and the scan shift testbench
# (make scan-shift-port, scan-shift-top) fails a change less than 6,223 ps
# before a shift clock edge or in the time step of one. The targets
# bench-test-pins-broken and scan-shift-port-pins-broken show each failing.
if {$in_flow} {
  set_multicycle_path 7 -setup -start -from [get_ports {scan_en test_mode}] -to $core_family
  set_multicycle_path 6 -hold -start -from [get_ports {scan_en test_mode}] -to $core_family
  set_max_delay 6223 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks {pclk clk_thru}]
  set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {pclk clk_thru}]
}
