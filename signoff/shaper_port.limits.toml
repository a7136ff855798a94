kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the 17,000 estimated for one port partition

[limits]
ir_drop_pct = 0.8              # half of 1.6%, which is 2% at 1.25 times full-load power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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

# OUTLINE
# Fixed at RTL freeze: 1,858.56 x 1,020.60 um, 54% utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
max = 1896847
