include = ["signoff/shaper_top.limits.toml", "signoff/power/shaper_top_srams_$workload.toml"]
design = "design.json"
patience = 3                       # the top is 166,000 cells flat: every tool gets three times its time-out

[vars]
variant = "eco"                    # the top after its setup ECO (make eco-top)
port = "base"                      # and of the partition whose views it used
workload = "workload"               # the bench run that gives power

[files]
synth = "build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$variant/1_2_yosys.v"   # the netlist that the layout was made from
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
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram_models.sv"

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

# Release 1.3 is laid out anew and may cost the top 0.05 ns of setup and of hold against release 1.1's
# signed-off top: make-signoff-4 gave setup +0.513 ns and hold +0.108 ns as sign-off's setup_slack_ns
# and hold_slack_ns (run table, make-signoff-4).
[[goal]]
figure = "setup_slack_ns"
min = 0.463

[[goal]]
figure = "hold_slack_ns"
min = 0.058

# FAULTS
# Bugs of the counter pair capture in the OAM strip, each planted in rtl/.
[[fault]]
patch = "tests/faults/capture_unforwarded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_kept_on_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_11_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_kept_in_bist.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_compare_7bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_release_7bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/load_in_bist.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/load_after_hold.patch"
fails = "bench"

# The three faults of release 1.3, each with its mend taken out again.
[[fault]]
patch = "tests/faults/check_open_slot_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/history_kept_in_bist.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/compare_kept_on_stop.patch"
fails = "bench"

# Release 1.5's mend taken out again: aging takes the slot forced for a starved check whenever a tick is
# pending, so a full port with an aging tick every 5 cycles or less releases no held leaf.
[[fault]]
patch = "tests/faults/forced_check_to_aging.patch"
fails = "bench"
