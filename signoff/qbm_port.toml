include = "signoff/qbm_port.limits.toml"
design = "designs/qbm_port.json"
patience = 2

[files]
synth = "build/qbm_port/synth.v"
odb = "build/qbm_port/final.odb"
gds = "build/qbm_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qbm_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qbm_port.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed partition; the RTL declares the ports and ties the outputs low"
