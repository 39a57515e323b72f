# dtc_top: the top level, with the eight slices as hardened blocks
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 17,000 instances; the ceiling is twice that
cells = 34000

# Core clock at the SS corner (0.63 V, 100 C); setup uncertainty 40 ps, hold 8 ps at SS and FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Write lines from the transaction layer
[[timing.port]]
name = "tl_wr_data*"
modes = ["func"]
input_ns = [0.0, 0.625]

# Requests from the transaction layer, and their ready
[[timing.port]]
name = "tl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scheduler side: translated requests and reference-count updates
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Scheduler side: walk requests and walk responses
[[timing.port]]
name = "walk_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Static IR drop is 2% per rail in all; the top's share is 1.5%, from the bumps to the slice pins
[limits]
ir_drop_pct = 1.5

# Top signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload: one read and one write offered every cycle to cached lines
[[goal]]
figure = "bench_read_accepts_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_accepts_per_kcycle"
min = 1000

# Read hit latency without bank conflicts, from acceptance to translated read
[[goal]]
figure = "bench_hit_latency_max"
max = 9

# Outline fixed at RTL freeze: 682.020 x 341.010 um, 2:1, with 10 um channels between the slices
[[goal]]
figure = "die_area_um2"
max = 232577
