# Quillwort-BM top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 38000                      # twice the top's own estimate of 19,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% budget per rail; the port partition has 0.5

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                      # drop is judged at the slow corner, 0.63 V and 100 C
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 1.0 }

[timing]
max_delay_ns = 0.889               # one clk_core period bounds every crossing and asynchronous input

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["clk_thru"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# West, port streams on clk_half
[[timing.port]]
name = ["port*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# East, dequeue on clk_core
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

# South, spill to the HBM controller on clk_qtr
[[timing.port]]
name = ["spill_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.950]

# North to south, lookup-result pass-through on clk_thru
[[timing.port]]
name = ["thru_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# North, APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cells_per_cycle"   # FIGURE cells_per_cycle: enqueue and dequeue cells per clk_core cycle, the smaller, in steady state
min = 1.0

[[goal]]
figure = "bench_port_gbps"         # FIGURE port_gbps: the slowest port's accepted rate with back-to-back 72-byte packets
min = 100.0
