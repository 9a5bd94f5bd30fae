# Synthesis with clock gates

# Gate the clock of every enabled register group ahead of flop mapping, then
# run the stock script. ASAP7 has no enable flop, so each ungated register
# costs a mux. The gates' SE is tied low here and joined to scan_en in the
# scan stage. Yosys's import skips commands that already exist, so this
# wrapper stays in place when the stock script imports the passes.
set clock_gate_min_flops $::env(CLOCK_GATE_MIN_FLOPS)

proc dfflibmap {args} {
  global clock_gate_min_flops
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
