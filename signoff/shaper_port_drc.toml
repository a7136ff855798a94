include = ["signoff/shaper_port.limits.toml", "signoff/power/shaper_port_srams_$workload.toml"]
design = "designs/shaper_port.json"
# The extra rules run on one core: 2 h 24 min in make-signoff-3, and over the 180 minutes of the default
# patience on a loaded machine (drc-extra-14).
patience = 5

[vars]
variant = "base"                   # the layout flow's variant to judge
workload = "workload"               # the bench run that gives power

[files]
synth = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$variant/1_2_yosys.v"   # the netlist that the layout was made from
def = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$variant/6_final.def"
gds = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shaper_port.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/shaper_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaper_port.sdc"]

# PARTITION PINS
# The reset and the static test pins fan out to the whole partition and leave the top 40% of the cycle.
# Every other pin meets a flop right at the edge, and the top takes 60% of the cycle for the crossing.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "desc_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "time_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "bist_start"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

# MEMORIES
# Every simulation takes the bench's SRAM model in place of the kit's. It gives the same reads at the
# pins as the kit's model (make sram-model-compare),
# and lets a bench run make a memory faulty, count accesses and check the enables around BIST_EN.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram_models.sv"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the chain ports and ties scan_out low"

# POWER
# No feed points are given: the partition is fed over its own supply pins on TopMetal1, where the top's
# TopMetal2 straps join it.
[power]
mode = "func"
workload = "test=$workload"
# The steady window after the configuration that every run starts with, which
# at the workload is full load; the whole run would read a sixth of it.
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
# Each SRAM's access power is added as macro_mw from signoff/power/shaper_port_srams_$workload.toml,
# which make sram-power counts from the same bench run. The check's own figure weighs the energy of
# each SRAM clock edge by the product of the enables' static probabilities, although the enables
# rise together and the gated SRAM clock pulses only while they are high, so it counts a few
# percent of the accesses.

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan gives every partition the test_mode pin, but nothing inside needs it, because the top already holds the partition's reset inactive in test mode"

# DECKS
# This configuration runs the kit's extra DRC rules, which the partition's own leaves out, once
# before hand-off: make drc-extra-port.
[decks]
extra_rules = true

# OUTLINE
# Fixed at RTL freeze, since the top's floorplan places four copies on this outline.
[[goal]]
figure = "die_width_um"
max = 1858.56

[[goal]]
figure = "die_height_um"
max = 1020.60
