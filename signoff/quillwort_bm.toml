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

# Crossings between pclk and the clk_core family. The read and the settings
# snapshot are toggle handshakes, each toggle into a two-flop synchronizer of
# the other domain, and the data that they carry is held until the
# synchronized toggle has been seen (interface, Registers and Settings).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.rd_req", "u_apb.snap_ack", "u_apb_bridge.rd_ack", "u_estimator.snap_req"]
reason = "request and answer toggles of the core read and the settings snapshot"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n", "rst_core_n"]
reason = "each reset is asserted at once and released through a synchronizer of its own clock; rst_core_n also reaches the pclk side through one"

[[crossing]]
scheme = "qualified"
from = ["u_apb.set_spill_low", "u_apb.set_spill_floor", "u_apb.set_spill_delay", "u_apb.set_rate_shift",
        "u_apb.set_drop_floor", "u_apb.set_drop_delay", "u_apb.set_buf_low"]
reason = "settings copied into the estimator only once the synchronized snapshot toggle shows them held"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rd_addr", "u_apb_bridge.rd_data"]
reason = "read address and answer held from one toggle of the read handshake to the next"
