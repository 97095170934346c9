# Manganite-ROB release partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 1.5                  # 3% per rail, half of it inside the partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks: scan_clk is defined on the core_clk port in mode shift, so it comes first
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]
