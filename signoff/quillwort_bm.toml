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

# Port budgets in shift, the same figures as the specification's in func
[[timing.port]]
name = ["port*"]
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["deq_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["spill_*"]
modes = ["shift"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.950]

[[timing.port]]
name = ["thru_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan pins change only at the tester's shift rate: 10% of clk_core in func,
# 4 ns of the 10 ns cycle in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.089]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.089]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design; the RTL declares the ports and ties the outputs low"

# the hardened partition, placed eight times; its views come from its own flow
[[macro]]
name = "qbm_port"
lef = "build/qbm_port/qbm_port.lef"
gds = "build/qbm_port/final.gds"
lib = { slow = "build/qbm_port/qbm_port_SS.lib", typical = "build/qbm_port/qbm_port_TT.lib", fast = "build/qbm_port/qbm_port_FF.lib" }
