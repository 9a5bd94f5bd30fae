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

# APB registers are at most 16 bits wide, and the reserved bits ignore
# writes (interface, Registers), so synthesis reads no write-data bit
# above 15.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved write-data bits: every APB register is 16 bits or narrower and its reserved bits ignore writes"
