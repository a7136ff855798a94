include = ["signoff/shaper_top.limits.toml", "signoff/power/eco/shaper_top_srams_$workload.toml"]
design = "eco/design.json"          # the patched copy of release 1.1 (make eco-src)
patience = 3                       # the top is 166,000 cells flat: every tool gets three times its time-out

[vars]
variant = "pair"                   # release 1.1's routed top after the counter pair ECO (make eco-pair)
port = "base"                      # and of the partition whose views it used
workload = "workload"               # the bench run that gives power

[files]
synth = "build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$variant/1_2_yosys.v"   # the patched RTL, synthesized again
def = "build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$variant/6_final.def"
gds = "build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shaper_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/shaper_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaper_top.sdc"]

# OTHER PINS
# The test and BIST pins have no budget of their own. They get half of their clock's period, as does
# every pin in shift, but the static test pins get 10% of it.
[[timing.port]]
name = "*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MEMORIES AND PARTITIONS
# Every simulation takes the bench's SRAM model in place of the kit's. It gives the same reads at the
# pins as the kit's model (make sram-model-compare),
# and lets a bench run make a memory faulty, count accesses and check the enables around BIST_EN.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "build/eco/src/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "build/eco/src/tb/sram_models.sv"

[[macro]]
name = "shaper_port"
lef = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$port/shaper_port.lef"
gds = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$port/6_final.gds"
lib = { slow = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$port/shaper_port_slow.lib", typical = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$port/shaper_port_typ.lib", fast = "build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$port/shaper_port_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the chain ports and joins the partitions' chains, and the top's own segment follows the last partition's chains to scan_out"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "mrst_n"]
modes = ["shift"]
reason = "in shift test_mode holds both internal resets inactive, so the synchronizers are bypassed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mrst_n"]
reason = "asserted asynchronously, released through the two-flop synchronizers of the core and management domains"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front_end.core_request"]
reason = "level request of the four-phase handshake, taken into clk by u_reg_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_done"]
reason = "level done of the four-phase handshake, taken into mclk by u_reg_front_end.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front_end.hold_write", "u_reg_front_end.hold_address", "u_reg_front_end.hold_write_data"]
reason = "loaded only while the request is low and the core has seen it low, and read by the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.hold_read_data"]
reason = "stable while done is high, and loaded into reg_rdata only when the synchronized done is seen"

# STATIC TEST PINS
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "bist_mode"]
reason = "held by the tester for the whole of a mode; bist_mode is also synchronized to clk before the SRAMs' BIST_EN follows it"

# POWER
# Supply enters at six taps per rail on TopMetal2, three on the north and three on the south bus.
# The flow writes the same points to supply_taps.txt beside its reports.
[power]
mode = "func"
workload = "test=$workload"
# The steady window after the configuration that every run starts with, which
# at the workload is full load; the whole run would read a sixth of it.
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
# Each SRAM's access power is added as macro_mw from signoff/power/shaper_top_srams_$workload.toml,
# which make sram-power counts from the same bench run. The check's own figure weighs the energy of
# each SRAM clock edge by the product of the enables' static probabilities, although the enables
# rise together and the gated SRAM clock pulses only while they are high, so it counts a few
# percent of the accesses.
sources.VDD = [["TopMetal2", 645.84, 2566.82], ["TopMetal2", 1937.52, 2566.82], ["TopMetal2", 3229.20, 2566.82],
               ["TopMetal2", 645.84, 14.92], ["TopMetal2", 1937.52, 14.92], ["TopMetal2", 3229.20, 14.92]]
sources.VSS = [["TopMetal2", 683.60, 2542.82], ["TopMetal2", 1933.76, 2542.82], ["TopMetal2", 3262.16, 2542.82],
               ["TopMetal2", 683.60, 38.92], ["TopMetal2", 1933.76, 38.92], ["TopMetal2", 3262.16, 38.92]]

# DECKS
# Over 10,000 cells the kit's extra DRC rules are left out, as a release run leaves them out; they
# run on one core and took most of the partition's first whole run (2 h 29 min).
[decks]
extra_rules = false

# OUTLINE
# Fixed at RTL freeze, at the 1.50:1 that the floorplan note derives.
[[goal]]
figure = "die_width_um"
max = 3875.04

[[goal]]
figure = "die_height_um"
max = 2582.00

# ECO
# Release 1.1's routed top is the start. Its ports, pins, outline, placement and clock tree stay,
# apart from what the change needs.
[frozen]
start = "build/flow/shaper_top/results/ihp-sg13g2/shaper_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The removed cells drove only the changed pins of the reply registers and the byte memories' read
# enables, or were fine trim stages of release 1.1 groups that the ECO's coupling made late. The list
# is written by scripts/eco_except.py from the layout's eco_removed.txt and eco_group_trims.txt.
except = ["g_oam*.u_oam.capture_*", "g_oam*.u_oam.u_capture_gate.u_cell*", "clk_trim_eco_*", "_07248_", "_07250_", "_08044_", "_08880_", "_08882_",
          "_09590_", "_10042_", "_10048_", "_10087_", "_10093_", "clk_trim_142_2", "clk_trim_182_2", "clk_trim_206_1",
          "g_oam*0*.u_oam.u_stage4_gate.u_cell", "g_oam*1*.u_oam.u_stage5_gate.u_cell_south_west_inner", "g_oam*3*.u_oam.u_stage5_gate.u_cell", "hold8283", "load_slew3936", "load_slew3937", "load_slew4254", "load_slew4258",
          "load_slew4294", "load_slew4323", "load_slew4356", "load_slew4397", "load_slew4398", "load_slew4399", "load_slew4401", "load_slew4440",
          "load_slew4447", "load_slew4456", "load_slew4457", "load_slew4459", "load_slew4460", "load_slew4461", "load_slew4462", "load_slew4463",
          "load_slew4464", "load_slew4465", "load_slew4472", "load_slew4474", "load_slew4475", "load_slew4498", "load_slew4499", "load_slew4502",
          "load_slew4503", "load_slew4504", "load_slew4505", "load_slew4506", "load_slew4507", "load_slew4509", "load_slew4510", "load_slew4511",
          "load_slew4512", "load_slew4513", "load_slew4514", "load_slew4515", "load_slew4516", "load_slew4518", "load_slew4519", "load_slew4520",
          "load_slew4521", "load_slew4522", "load_slew4523", "load_slew4524", "load_slew4525", "load_slew4526", "load_slew4527", "load_slew4528",
          "load_slew4529", "load_slew4530", "rebuffer5713", "rebuffer6374", "rebuffer6375", "rebuffer6379", "rebuffer6380", "rebuffer6420",
          "rebuffer6421", "rebuffer6495", "rebuffer6548", "rebuffer6549", "rebuffer6566", "rebuffer6567", "rebuffer6568", "rebuffer6569",
          "rebuffer6570", "rebuffer6571", "rebuffer6572", "rebuffer6575", "rebuffer6590", "rebuffer6591", "rebuffer6592", "rebuffer6597",
          "rebuffer7127", "rebuffer7142", "rebuffer7147", "rebuffer7148", "rebuffer7152", "rebuffer7153", "rebuffer7228", "rebuffer7229",
          "remap6888", "remap6889",
          ]
reason = "the capture flops are new sinks of the clock, behind new clock gates (one for every eight flops, each with a clock buffer) and their trim chains; the removed cells drove only the changed pins, whose cones are copied from the patched netlist, or were fine trim stages taken out of release 1.1 groups whose latest register the new wires' coupling pushed past the skew target"

[[goal]]
figure = "cells_added"
max = 2600

# The change may cost the top 0.05 ns of setup and of hold against release 1.1's signed-off top
# (make-signoff-4: setup +0.513 ns, hold +0.108 ns, sign-off's setup_slack_ns and hold_slack_ns).
[[goal]]
figure = "setup_slack_ns"
min = 0.463

[[goal]]
figure = "hold_slack_ns"
min = 0.058

# Release 1.2.1 shifts no cell of release 1.1: the room placement of the trials did not reach the
# setup goal and was left out.
[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
# Bugs of the counter pair change, planted in its RTL patch; make eco-src then patches the copy again.
[[fault]]
patch = "tests/faults/eco_capture_unforwarded.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_capture_kept_on_write.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_capture_no_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_release_11_read.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_capture_kept_in_bist.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_read_compare_7bits.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_write_release_7bits.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_load_in_bist.patch"
build = "make eco-src"
fails = "bench"
