# qbm_port constraints with an unmatched port

# The partition's own constraints, then an output delay on adm_total, a port
# that the partition does not have. check-place-port must fail on it.
source [file join [file dirname [info script]] .. .. constraints qbm_port.sdc]

set_output_delay -clock clk_half -max 1067 [get_ports adm_total*]
