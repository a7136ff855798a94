# SIGN-OFF CHECKS
.PHONY: checks sram-model-compare gated-flops scan-shift scan-shift-port scan-shift-top reset-x reset-x-netlist flat-timing \
  clock-tree clock-slew spare-check

include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_FLOW   := build/flow
CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_PORT_VARIANT ?= $(or $(PORT_VARIANT),base)
CHECK_PORT_NETLIST ?= $(CHECK_FLOW)/shaper_port/results/ihp-sg13g2/shaper_port/$(CHECK_PORT_VARIANT)/6_final.v
CHECK_PORT_CHAINS  ?= $(CHECK_FLOW)/shaper_port/reports/ihp-sg13g2/shaper_port/$(CHECK_PORT_VARIANT)/scan_chains.txt

CHECK_TOP_VARIANT ?= $(or $(VARIANT),base)
CHECK_TOP_NETLIST ?= $(CHECK_FLOW)/shaper_top/results/ihp-sg13g2/shaper_top/$(CHECK_TOP_VARIANT)/6_final.v
CHECK_TOP_CHAINS  ?= $(CHECK_FLOW)/shaper_top/reports/ihp-sg13g2/shaper_top/$(CHECK_TOP_VARIANT)/scan_chains.txt
CHECK_TOP_DEF     ?= $(CHECK_FLOW)/shaper_top/results/ihp-sg13g2/shaper_top/$(CHECK_TOP_VARIANT)/6_final.def

# Spare flops of the top, by instance name
CHECK_SPARES ?= spare_*

CHECK_MODELS ?= $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

checks: gated-flops scan-shift reset-x reset-x-netlist

# SRAM MODELS AGAINST THE KIT'S
# Every sign-off simulation takes the bench's SRAM model (tb/sram_models.sv) in place of the kit's.
# Both models of each macro run side by side on the same random pin traffic, and every read output is
# compared in every cycle. SRAM_COMPARE_PLANT=mask or flip plants a difference in a copy of the bench's
# model in the build folder, which must make the target fail.
SRAM_COMPARE_BUILD  ?= $(CHECKS_BUILD)/sram_model_compare
SRAM_COMPARE_SEED   ?= 1
SRAM_COMPARE_CYCLES ?= 4000
SRAM_COMPARE_PLANT  ?=

sram-model-compare:
	python3 scripts/sram_model_compare.py --kit $(CHECK_KIT)/sg13g2_sram/verilog --model tb/sram_models.sv \
	  --out $(SRAM_COMPARE_BUILD)$(if $(SRAM_COMPARE_PLANT),.$(SRAM_COMPARE_PLANT)) \
	  --seed $(SRAM_COMPARE_SEED) --cycles $(SRAM_COMPARE_CYCLES) \
	  $(if $(SRAM_COMPARE_PLANT),--plant $(SRAM_COMPARE_PLANT)) --simulate "$(SIMULATE)"

# GATED FLOPS
gated-flops:
	python3 scripts/gated_flops.py --port $(CHECK_PORT_NETLIST) --top $(CHECK_TOP_NETLIST) --spares '$(CHECK_SPARES)'

# SCAN SHIFT
scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	python3 scripts/scan_shift.py --top shaper_port --netlist $(CHECK_PORT_NETLIST) \
	  --chains $(CHECK_PORT_CHAINS) --models $(CHECK_MODELS) \
	  --out $(CHECKS_BUILD)/scan_shift/shaper_port --simulate "$(SIMULATE)"

scan-shift-top:
	python3 scripts/scan_shift.py --top shaper_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) \
	  --chains $(CHECK_TOP_CHAINS) --port-chains $(CHECK_PORT_CHAINS) --models $(CHECK_MODELS) \
	  --spares '$(CHECK_SPARES)' --out $(CHECKS_BUILD)/scan_shift/shaper_top --simulate "$(SIMULATE)"

# SPARE CELLS
# Mix and tie-offs of every spare group, no spare on a chain, and the reach: the largest distance
# from a register of a named group to every cell of its nearest spare cluster. The flow places a
# cluster at the median of each run of a group's registers that lie within 500 um of it
# (SPARE_RUN_REACH_UM), and the reach allows for the cluster's own spread (floorplan note, "Release 1.3").
SPARE_REACH_UM ?= 700
SPARE_CONFIG   ?= flow/shaper_top/config.mk
CHECK_TOP_LEFS ?= $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(CHECK_FLOW)/shaper_port/results/ihp-sg13g2/shaper_port/$(CHECK_PORT_VARIANT)/shaper_port.lef

spare-check:
	python3 scripts/check_spares.py $(CHECK_TOP_DEF) --config $(SPARE_CONFIG) \
	  --lef $(CHECK_TOP_LEFS) --reach-um $(SPARE_REACH_UM)

# RESET FROM X
reset-x:
	python3 scripts/reset_x/reset_x.py --out $(CHECKS_BUILD)/reset_x/rtl $(if $(CHECK_RTL),--files $(CHECK_RTL)) \
	  --models $(CHECK_MODELS) --simulate "$(SIMULATE)"

reset-x-netlist:
	python3 scripts/reset_x/reset_x.py --out $(CHECKS_BUILD)/reset_x/netlist --label "final netlist" \
	  --files $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) --models $(CHECK_MODELS) --simulate "$(SIMULATE)"

# FLAT TIMING
# Sign-off folders of both levels, each with layout/final.v and parasitics/CORNER.spef
FLAT_TOP_RUN  ?= build/signoff/shaper_top
FLAT_PORT_RUN ?= build/signoff/shaper_port
FLAT_BUILD    ?= build/flat
FLAT_MODES    ?= func mbist shift
FLAT_CORNERS  ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
flat_reports = $(foreach mode,$(1),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)/$(corner)/summary.rpt))

# One session for each mode and corner. A session that fails leaves its report missing or cut short,
# and the summary then fails, so make goes on to the other sessions.
$(FLAT_BUILD)/%/summary.rpt: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/*.rpt
	SIGNOFF_MODE=$(firstword $(subst /, ,$*)) FLAT_CORNER=$(lastword $(subst /, ,$*)) \
	  FLAT_TOP=$(abspath $(FLAT_TOP_RUN)) FLAT_PORT=$(abspath $(FLAT_PORT_RUN)) FLAT_OUT=$(abspath $(@D)) \
	  $(STA_RUN) scripts/flat_timing.tcl > $(@D)/session.log 2>&1 || echo "session failed: $(@D)/session.log"

flat-timing: $(call flat_reports,$(FLAT_MODES))
	python3 scripts/flat_summary.py --build $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --out $(FLAT_BUILD)/summary.txt

# CLOCK TREE
# Targets of the Skikda-SHP floorplan note, "Clock tree targets". The tree is measured in func.
CLOCK_SKEW_MAX         ?= 0.25
PORT_INSERTION         ?= 1.76 2.03
PORT_INSERTION_CORNER  ?= slow_1p08V_125C

clock-tree: $(call flat_reports,func)
	python3 scripts/clock_tree_check.py $(patsubst %/summary.rpt,%/clock_tree.rpt,$^) \
	  --max-skew $(CLOCK_SKEW_MAX) --insertion $(PORT_INSERTION) --insertion-corner $(PORT_INSERTION_CORNER) \
	  --clocks clk mclk --partition-clock clk --copies u_port0 u_port1 u_port2 u_port3 \
	  --out $(FLAT_BUILD)/clock_tree.txt

# CLOCK SLEW
# Every pin on a clock path against the SDC's clock slew limit, in each flat timing session's report,
# which make flat-timing writes. Sign-off's electrical check holds the data limit of the SDC, not its
# clock-path limit (set_max_transition -clock_path), so this check stands in for that part.
clock-slew:
	python3 scripts/clock_slew_check.py --build $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --out $(FLAT_BUILD)/clock_slew.txt

FORCE:

# IR DROP MAPS
# Sign-off folders of both levels that hold the ir check. Each level may drop 0.8% of 1.2 V.
.PHONY: ir-map
IR_PORT_RUN   ?= build/signoff/shaper_port
IR_TOP_RUN    ?= build/signoff/shaper_top
IR_BUILD      ?= build/ir_map
IR_LIMIT_PCT  ?= 0.8

ir-map:
	@mkdir -p $(IR_BUILD)
	python3 scripts/ir_map.py $(IR_PORT_RUN) --out $(IR_BUILD)/shaper_port_ir.png --limit-pct $(IR_LIMIT_PCT)
	python3 scripts/ir_map.py $(IR_TOP_RUN) --out $(IR_BUILD)/shaper_top_ir.png --limit-pct $(IR_LIMIT_PCT) \
	  --taps signoff/shaper_top.toml
