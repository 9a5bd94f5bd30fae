# Quillwort-BM port partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 42000                      # twice the partition's estimate of 21,000
related_clocks = [["clk_core", "clk_half"]]   # clk_half is divided from clk_core on the top and edge-aligned with it

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3% budget per rail; the top has 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"            # M6 and above belong to the top

[power]
corner = "SS"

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
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]
