# qbm_port constraints

# Select the mode. Sign-off sets SIGNOFF_MODE, and only in its func mode are
# test_mode and scan_en held, both at 0. The flow leaves it unset and times
# func with both pins free, so that shift paths stay visible to repair. Shift
# leaves them free too: OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, and scan_en is the SE of every clock gate from synthesis, so
# holding it there would leave the gated registers unclocked. Shift therefore
# times the functional paths as well as the chains, at the shift period.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode ""
}
set hold_test_pins [expr {$mode eq "func"}]
if {$mode eq ""} {
  set mode func
} elseif {$mode ni {func shift}} {
  error "qbm_port.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# Partition budgets
#
# Every boundary path is one cycle of its clock, split between the partition
# and the top. The figures are the far side's share, given as this side's
# input or output delay.
#
# The rx_* pins keep the top's 800/800 ps on clk_half. The top has its input
# buffer and a strip wire under 6 um on the way in (40 ps at SS), and the AND
# with the raw reset, a buffer and the same wire on the way out (50 ps), so the
# partition sees 840 in and 850 out.
#
# The other pins split the period by what each side holds. A register beside
# the pin, as in the clock group that the top places at the partition's clock
# pins, gets 30%. A register with a pin buffer gets 40%. The side with the
# logic, the wide fanout or the long wire (the spine for words and credit, the
# height of the stack for broadcasts from the north band and the spine) gets
# the rest:
#
#   pin                 dir  clock     partition holds          top holds                  delay
#   word_*              out  clk_core  output register    40%   wire, spine register  60%   533
#   credit              in   clk_core  credit counter     60%   ingress register      40%   356
#   rst_core_n          in   clk_core  reset fanout       70%   group register        30%   267
#   buf_low, spill_low  in   clk_core  start decision     40%   spine, up the stack   60%   533
#   adm_*               in   clk_half  table write        40%   north band broadcast  60%  1067
#   adm_count_*         out  clk_half  packet counters    40%   wire to north band    60%  1067
#   stat_addr           in   clk_half  68:1 read mux      60%   APB bridge register   40%   711
#   stat_data           out  clk_half  read register      40%   wire to north band    60%  1067
#
# The test pins (scan_en, test_mode, scan_in, scan_out) change and are sampled
# only by the tester, at the shift rate. In func the top keeps 10% of the cycle
# (89 ps) for them and the partition has the rest. In shift the top has 4,000
# ps of the 10 ns cycle. The other pins keep their func figures in shift.
# Every minimum delay is 0.

# clocks, in ps like the rest of the file
if {$mode eq "func"} {
  set core_period 889
  set half_period 1778
} else {
  set core_period 10000
  set half_period 10000
}
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]

# The top makes clk_half with a clock gate on clk_core that opens every second
# cycle, so it is high for half a clk_core period. In shift the gate is held
# open and clk_half is clk_core.
create_clock -name clk_half -period $half_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_half]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
if {$mode eq "func"} {
  set_clock_uncertainty -setup 25 [get_clocks clk_core]
  set_clock_uncertainty -setup 50 [get_clocks clk_half]
} else {
  set_clock_uncertainty -setup 100 [get_clocks {clk_core clk_half}]
}
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half}]

# Hold the test pins in sign-off's func mode, where scan is off and every
# gate follows its enable. Every scan flop of the partition is on clk_core or
# clk_half, the clock of scan_en's budget, so shift needs no SE held.
if {$hold_test_pins} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads, in fF. The flow writes the partition's timing views
# without the drivers (timing_views set), since write_timing_model counts a
# driver's delay into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set half_ports [at_mean_arrival clk_half]

# west, port stream on clk_half
set rx_inputs [get_ports {rx_valid rx_data[*] rx_start rx_end rx_bytes[*] rx_queue[*]}]
set_input_delay {*}$half_ports -max 840 $rx_inputs
set_input_delay {*}$half_ports -min 0 $rx_inputs
set_output_delay {*}$half_ports -max 850 [get_ports rx_ready]
set_output_delay {*}$half_ports -min 0 [get_ports rx_ready]

# east, words and credit on clk_core
set_output_delay {*}$core_ports -max 533 [get_ports word_*]
set_output_delay {*}$core_ports -min 0 [get_ports word_*]
set_input_delay {*}$core_ports -max 356 [get_ports credit]
set_input_delay {*}$core_ports -min 0 [get_ports credit]

# east, reset from the top's clock group on clk_core
set_input_delay {*}$core_ports -max 267 [get_ports rst_core_n]
set_input_delay {*}$core_ports -min 0 [get_ports rst_core_n]

# east, buffer levels from the top's clk_core domain
set_input_delay {*}$core_ports -max 533 [get_ports {buf_low spill_low}]
set_input_delay {*}$core_ports -min 0 [get_ports {buf_low spill_low}]

# east, admission updates and counts on clk_half
set adm_inputs [get_ports {adm_valid adm_queue[*] adm_state[*] adm_epoch[*]}]
set_input_delay {*}$half_ports -max 1067 $adm_inputs
set_input_delay {*}$half_ports -min 0 $adm_inputs
set_output_delay {*}$half_ports -max 1067 [get_ports adm_count*]
set_output_delay {*}$half_ports -min 0 [get_ports adm_count*]

# east, statistics read on clk_half
set_input_delay {*}$half_ports -max 711 [get_ports stat_addr*]
set_input_delay {*}$half_ports -min 0 [get_ports stat_addr*]
set_output_delay {*}$half_ports -max 1067 [get_ports stat_data*]
set_output_delay {*}$half_ports -min 0 [get_ports stat_data*]

# east, test pins on clk_core
set test_delay [expr {$mode eq "func" ? 89 : 4000}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_ports -max $test_delay $test_inputs
set_input_delay {*}$core_ports -min 0 $test_inputs
set_output_delay {*}$core_ports -max $test_delay [get_ports scan_out*]
set_output_delay {*}$core_ports -min 0 [get_ports scan_out*]
