# Top synthesis with state encodings kept

# Keep every register's encoding as the RTL writes it. Yosys re-encodes the
# state registers that it takes for FSMs (the APB bridge's state and source
# became one-hot), and sign-off's check of the final netlist against the RTL
# pairs registers by name, so a recoded register and every register fed from
# it have no partner there.
proc synth {args} {
  yosys setattr -set fsm_encoding {"none"} w:*
  yosys synth {*}$args
}

source [file dirname $::env(SYNTH_SCRIPT)]/synth.tcl
