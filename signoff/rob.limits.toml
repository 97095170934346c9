# Manganite-ROB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top logic's estimate of 12,000

[limits]
ir_drop_pct = 1.5                  # 3% per rail, half of it at the top

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# Engine ports
[[timing.port]]
name = "eng*_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eng*"
modes = ["func"]
input_ns = [0.0, 0.40]

# Dispatch
[[timing.port]]
name = "disp_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Slot tokens
[[timing.port]]
name = "tok_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tok_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# Egress
[[timing.port]]
name = "egr_ready"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.36]

# Scan ports, and every port while shifting, at 40% of the clock on the far side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_multi_domain_headers_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lone_domain_headers_per_cycle"
min = 0.5

[[goal]]
figure = "bench_bank_writes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_head_latency_cycles"
max = 20

# Outline at the specification's utilization: partitions at 53% and 50% on their final databases,
# plain channels of 12 um, and a crossbar region wide enough for the wires that pass the keep-out,
# at 3:2. Revision B's narrower die is held to the same bound.
[[goal]]
figure = "die_area_um2"
max = 70000
