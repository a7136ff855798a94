kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the 12,000 estimated for the top's own logic

[limits]
ir_drop_pct = 0.8              # half of 1.6%, which is 2% at 1.25 times full-load power

[routing]
top_supply_layer = "TopMetal2"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

# MANAGEMENT CLOCK
[[timing.clock]]
name = "mclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

# DESCRIPTOR INTERFACE
[[timing.port]]
name = "desc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]

# RESULT INTERFACE
[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]

# REGISTER PORT
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_min_port_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 11

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# OUTLINE
# Fixed at RTL freeze: 3,875.04 x 2,582.00 um, four partitions, two strips and channels at 1.50:1.
[[goal]]
figure = "die_area_um2"
max = 10005354
