# Viola-HPR limits, from the specification. The power mode and SRAM power of
# each variant stand in power_func.limits.toml and power_shift.limits.toml.
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
# 3% static drop per rail at 1.25 times peak power. Static drop is linear in
# current, so the limit at the workload's own power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.6897
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets
[[timing.port]]
name = ["req*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]

[[timing.port]]
name = ["rsp*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput: one request per lane per cycle at two lanes (2.9 G requests/s)
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

# Request to reply without contention
[[goal]]
figure = "bench_latency_cycles"
max = 28

# Outline at RTL freeze: the routed cell and SRAM area (47,434 um2) at 63%
# utilization in a core 1.6 times as tall as wide, with its ring, within 1%
[[goal]]
figure = "die_area_um2"
min = 77000
max = 78500
