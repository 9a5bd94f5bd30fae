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

# Partition budgets, derived in constraints/qbm_port.sdc from the top's

# west, port stream on clk_half
[[timing.port]]
name = ["rx_valid", "rx_data*", "rx_start", "rx_end", "rx_bytes*", "rx_queue*"]
input_ns = [0.0, 0.84]

# west, ready on clk_half
[[timing.port]]
name = ["rx_ready"]
output_ns = [0.0, 0.85]

# east, words on clk_core
[[timing.port]]
name = ["word_*"]
output_ns = [0.0, 0.533]

# east, credit on clk_core
[[timing.port]]
name = ["credit"]
input_ns = [0.0, 0.356]

# east, synchronous reset from the top's clock group
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 0.267]

# east, buffer levels from the top's clk_core domain
[[timing.port]]
name = ["buf_low", "spill_low"]
input_ns = [0.0, 0.533]

# east, admission updates on clk_half
[[timing.port]]
name = ["adm_valid", "adm_queue*", "adm_state*", "adm_epoch*"]
input_ns = [0.0, 1.067]

# east, admitted count on clk_half
[[timing.port]]
name = ["adm_count*"]
output_ns = [0.0, 1.067]

# east, statistics read on clk_half
[[timing.port]]
name = ["stat_addr*"]
input_ns = [0.0, 0.711]

# east, statistics data on clk_half
[[timing.port]]
name = ["stat_data*"]
output_ns = [0.0, 1.067]

# test pins in func
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.089]

# test pins in func
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.089]

# test pins in shift
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# test pins in shift
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# every pin, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed partition; the RTL declares the ports and ties the outputs low"

# memories of the top, simulated in the top's bench that tests the partition
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# test_mode has no load inside the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate, asynchronous reset or bypass of its own; the pin is kept so that all eight copies and the top's scan wiring match"
