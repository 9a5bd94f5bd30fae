include = "signoff/quillwort_bm.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]

[files]
synth = "build/quillwort_bm/synth.v"
odb = "build/quillwort_bm/final.odb"
gds = "build/quillwort_bm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quillwort_bm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quillwort_bm.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design; the RTL declares the ports and ties the outputs low"
