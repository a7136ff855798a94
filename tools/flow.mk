ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
LAYPNR     ?= /usr/local/bin/laypnr
# The timer that scripts outside this folder run their sessions in
TIMER      ?= $(LAYPNR)
OPENROAD   ?= openroad
PYTHON     ?= python3
NUM_CORES  ?= $(or $(THREADS),4)
PIN        := $(if $(CPUS),taskset -c $(CPUS))
FLOW_BUILD := $(ROOT)/build/flow
# Trials run in a variant of their own, beside the base runs that others use.
VARIANT    ?= base

PORT_NETLIST ?= $(ROOT)/build/synth/shaper_port/shaper_port.v
PORT_SDC     ?= $(ROOT)/constraints/shaper_port.sdc
TOP_NETLIST  ?= $(ROOT)/build/synth/shaper_top/shaper_top.v
TOP_SDC      ?= $(ROOT)/constraints/shaper_top.sdc

stage_dir = $(FLOW_BUILD)/$(1)/$(2)/ihp-sg13g2/$(1)/$(VARIANT)
# The top may take its partition views from another variant.
PORT_VARIANT ?= $(VARIANT)
PORT_RESULTS := $(FLOW_BUILD)/shaper_port/results/ihp-sg13g2/shaper_port/$(PORT_VARIANT)
PORT_REPORTS := $(FLOW_BUILD)/shaper_port/reports/ihp-sg13g2/shaper_port/$(PORT_VARIANT)
TOP_RESULTS  := $(call stage_dir,shaper_top,results)
TOP_REPORTS  := $(call stage_dir,shaper_top,reports)

# The flow is told that its netlist is already built (-o), so it never
# rebuilds on that account. The restart rules below take over that part.
orfs = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=$(VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) PORT_VIEWS=$(PORT_RESULTS) \
  SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) DESIGN_SDC=$(abspath $(3)) \
  -o $(call stage_dir,$(1),results)/1_2_yosys.v -o $(call stage_dir,$(1),results)/1_2_yosys.sdc

# A stage whose inputs' content changed is removed, and the flow redoes it and
# all after it. The inputs' checksum is kept beside the stage, one file for
# each list, named by its first input; dates are not used, since a checkout or
# a copy renews them without a change.
define restart
	@mkdir -p $(dir $(1)); \
	sum=$$(for f in $(2); do basename $$f; cat $$f 2>/dev/null; done | sha256sum | cut -c1-64); \
	if [ -e $(1) ] && [ "$$(cat $(1).$(notdir $(firstword $(2))).sum 2>/dev/null)" != "$$sum" ]; then \
	  echo "inputs of $(notdir $(1)) changed: redoing it"; rm -f $(1); fi; \
	echo $$sum > $(1).$(notdir $(firstword $(2))).sum
endef

# Hooks that the flow's own make rules don't list as inputs
define restarts
	$(call restart,$(2)/1_synth.odb,$(2)/1_2_yosys.v $(2)/1_2_yosys.sdc)
	$(call restart,$(2)/2_1_floorplan.odb,$(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/common/tracks.tcl \
	  $(ROOT)/flow/common/fastroute.tcl $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/common/layer_parasitics.tcl)
	$(call restart,$(2)/3_1_place_gp_skip_io.odb,$(ROOT)/flow/common/scan_stitch.tcl)
	$(call restart,$(2)/3_3_place_gp.odb,$(ROOT)/flow/common/check_placed.tcl)
	$(call restart,$(2)/4_1_cts.odb,$(ROOT)/flow/common/post_cts.tcl)
	$(call restart,$(2)/5_2_route.odb,$(ROOT)/tools/post_detail_route.tcl)
endef

# Placed DEF, summary at the slow corner and pictures
define placed_reports
	$(call orfs,$(1),$(2),$(3)) run CORNERS=slow \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report
	$(call orfs,$(1),$(2),$(3)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_9_image
endef

.PHONY: port-inputs gpl-port place-port floorplan-check floorplan-check-test top-inputs place-top grt-top trial-report top-clock-image \
  route-port views-port route-top FORCE

# CTS_ARGS replaces the config's cluster size and buffer distance, so both are
# repeated. Without -max_skew the tree builder spends skew on slack, and the
# port budgets and the top's view of the block then move with every run.
CTS_ARGS ?= -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.25
ROUTE_HOOKS = CTS_ARGS="$(CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/post_detail_route.tcl
# The top reads its constraints again on the routed wires before the last repair.
TOP_ROUTE_HOOKS = CTS_ARGS="$(CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/post_detail_route_top.tcl

# Summaries at one corner a session, and pictures of a stage's DEF
define stage_reports
	$(call orfs,$(1),$(2),$(3)) run CORNERS=slow REPORT_STAGE=$(4) \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(4)_report_slow
	$(call orfs,$(1),$(2),$(3)) run CORNERS=fast REPORT_STAGE=$(4) \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(4)_report_fast
endef
define stage_image
	$(call orfs,$(1),$(2),$(3)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) QT_QPA_PLATFORM=offscreen \
	  IMAGE_STAGE=$(4) RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=$(4)_image
endef

# The netlist and constraints are copied whenever their content differs. A
# copy that is newer than its source but not the same (left by another run
# into the same folder) would otherwise stand for good.
define copy_input
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || (echo "copying $(1)" && cp $(1) $(2))
endef

FORCE:

# PARTITION
$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST) FORCE
	$(call copy_input,$<,$@)
$(PORT_RESULTS)/1_2_yosys.sdc: $(PORT_SDC) FORCE
	$(call copy_input,$<,$@)

port-inputs: $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc
	$(call restarts,shaper_port,$(PORT_RESULTS),$(PORT_NETLIST),$(PORT_SDC))

gpl-port: port-inputs
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) $(PORT_RESULTS)/3_3_place_gp.odb

# Timing views are written one corner a session.
place-port: port-inputs
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) place
	$(call placed_reports,shaper_port,$(PORT_NETLIST),$(PORT_SDC))
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=slow \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_slow
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=typ \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_typ
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=fast \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_fast

# Clock tree, repair, global and detailed route, fill, final report, DEF and GDS
route-port: port-inputs
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) finish $(ROUTE_HOOKS)
	$(call placed_reports,shaper_port,$(PORT_NETLIST),$(PORT_SDC))
	$(call stage_reports,shaper_port,$(PORT_NETLIST),$(PORT_SDC),4_cts)
	$(call stage_reports,shaper_port,$(PORT_NETLIST),$(PORT_SDC),6_final)
	$(call stage_image,shaper_port,$(PORT_NETLIST),$(PORT_SDC),6_final)
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_WIDTH=800 IMAGE_FILE=$(FLOW_BUILD)/shaper_port/port_small.png \
	  RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_small_image

# Abstract and timing views of the routed block, one corner a session
views-port:
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=slow ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=7_views_slow
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=typ ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=7_views_typ
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=fast ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=7_views_fast

PORT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

floorplan-check:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(PORT_RESULTS)/3_place.def \
	  --settings $(ROOT)/flow/shaper_port/config.mk --top-settings $(ROOT)/flow/shaper_top/config.mk \
	  $(addprefix --lef ,$(PORT_LEFS))

# TOP
# Full-load power of one routed partition at the typical corner, for the top's
# IR drop (workload estimate of the routed partition, 16.2 to 16.5 mW).
PORT_POWER_MW ?= 16.5

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) FORCE
	$(call copy_input,$<,$@)
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) FORCE
	$(call copy_input,$<,$@)

top-inputs: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call restarts,shaper_top,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC))
	$(call restart,$(TOP_RESULTS)/1_synth.odb,$(PORT_RESULTS)/shaper_port.lef \
	  $(wildcard $(PORT_RESULTS)/shaper_port_*.lib))
	$(call restart,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,$(ROOT)/flow/shaper_top/supply_buses.tcl \
	  $(ROOT)/flow/shaper_top/pdn.tcl)
	$(call restart,$(TOP_RESULTS)/3_5_place_dp.odb,$(ROOT)/flow/shaper_top/strip_padding.tcl)
	$(call restart,$(TOP_RESULTS)/3_3_place_gp.odb,$(ROOT)/flow/shaper_top/spare_cells.tcl)
	$(call restart,$(TOP_RESULTS)/4_1_cts.odb,$(ROOT)/flow/shaper_top/balance_ports.tcl \
	  $(ROOT)/flow/common/place_clock_gates.tcl $(ROOT)/flow/shaper_top/clock_plan.tcl \
	  $(ROOT)/flow/shaper_top/clock_trim.tcl $(ROOT)/flow/shaper_top/clock_groups.tcl \
	  $(PORT_RESULTS)/shaper_port_clock.txt)
	$(call restart,$(TOP_RESULTS)/5_1_grt.odb,$(ROOT)/flow/common/pre_global_route.tcl \
	  $(ROOT)/flow/shaper_top/pre_global_route.tcl)
	$(call restart,$(TOP_RESULTS)/5_2_route.odb,$(ROOT)/tools/post_detail_route_top.tcl)

place-top: top-inputs
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) place
	$(call placed_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC))

# Trials are judged at global route, before detailed routing.
grt-top: top-inputs
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) grt $(TOP_ROUTE_HOOKS)
	$(call placed_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC))
	$(call stage_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC),4_cts)

# Func-mode slack of a trial's stage, with its read compare and reply select path, at slow and fast
TRIAL_STAGE ?= 5_1_grt
trial-report:
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run CORNERS=slow TRIAL_STAGE=$(TRIAL_STAGE) \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_trial.tcl RUN_LOG_NAME_STEM=$(TRIAL_STAGE)_trial_slow
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run CORNERS=fast TRIAL_STAGE=$(TRIAL_STAGE) \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_trial.tcl RUN_LOG_NAME_STEM=$(TRIAL_STAGE)_trial_fast

# The partitions enter as the views in PORT_RESULTS, and their GDS is merged in.
route-top: top-inputs
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) finish $(TOP_ROUTE_HOOKS)
	$(call placed_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC))
	$(call stage_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC),4_cts)
	$(call stage_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC),6_final)
	$(call stage_image,shaper_top,$(TOP_NETLIST),$(TOP_SDC),6_final)
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run CORNERS=typ PORT_POWER_MW=$(PORT_POWER_MW) \
	  RUN_SCRIPT=$(ROOT)/flow/shaper_top/ir_drop.tcl RUN_LOG_NAME_STEM=6_ir_drop
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_WIDTH=800 IMAGE_FILE=$(FLOW_BUILD)/shaper_top/top_small.png \
	  RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_small_image

# The clock nets of the routed top alone, for the floorplan note
top-clock-image:
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_WIDTH=1200 IMAGE_NETS=clock \
	  IMAGE_FILE=$(FLOW_BUILD)/shaper_top/top_clock.png \
	  RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_clock_image

floorplan-check-test:
	$(PYTHON) $(ROOT)/tests/test_check_floorplan.py

# HAND-OFF VIEWS
# Both routed levels are only read, and their views go to build/views. The
# partition's are written from PORT_VARIANT, whose views the top was laid out
# with. Every view takes the netlist and constraints that the layout took, not
# the ones in the work tree, which may have moved on since.
HANDOFF_DIR := $(ROOT)/build/views
HANDOFF_RUNS := $(ROOT)/build/signoff

.PHONY: handoff-port handoff-top

# Sign-off's extraction of each corner, and the name it is handed off under
HANDOFF_SPEF = slow:slow_1p08V_125C:rcmax typ:typ_1p20V_25C:rctyp fast:fast_1p32V_m40C:rcmin
handoff_spef = $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(word 3,$(subst :, ,$(filter $(2):%,$(HANDOFF_SPEF)))).spef

# The timing views are written from sign-off's parasitics of their corner, one
# corner a session. The top's sessions read the partition's views from the
# hand-off folder, so the partitions are timed on sign-off's parasitics too.
define handoff_corner
	$(call orfs,$(1),$(2)/1_2_yosys.v,$(2)/1_2_yosys.sdc) run FLOW_VARIANT=$(3) CORNERS=$(4) ABSTRACT_STAGE=6_final \
	  ABSTRACT_SPEF=$(call handoff_spef,$(1),$(4)) $(if $(filter shaper_top,$(1)),PORT_VIEWS=$(HANDOFF_DIR)/shaper_port) \
	  VIEWS_DIR=$(HANDOFF_DIR)/$(1) LOG_DIR=$(HANDOFF_DIR)/logs/$(1) \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(4)
endef

# Arguments: level, results folder, variant, variables of the sign-off run
define handoff
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1) $(HANDOFF_DIR)/MANIFEST.txt
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)

	$(PIN) signoff run signoff/$(1).toml $(4) --only parasitics --out $(HANDOFF_RUNS)/$(1).views -j $(NUM_CORES)
	$(foreach corner,$(HANDOFF_SPEF),cp $(HANDOFF_RUNS)/$(1).views/parasitics/$(word 2,$(subst :, ,$(corner))).spef \
	  $(call handoff_spef,$(1),$(firstword $(subst :, ,$(corner))));)
	cp $(HANDOFF_RUNS)/$(1).views/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v

	$(call handoff_corner,$(1),$(2),$(3),slow)
	$(call handoff_corner,$(1),$(2),$(3),typ)
	$(call handoff_corner,$(1),$(2),$(3),fast)

	$(call orfs,$(1),$(2)/1_2_yosys.v,$(2)/1_2_yosys.sdc) run FLOW_VARIANT=$(3) SIGNOFF_MODE=func \
	  VIEWS_DIR=$(HANDOFF_DIR)/$(1) LOG_DIR=$(HANDOFF_DIR)/logs/$(1) \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_func
	$(call orfs,$(1),$(2)/1_2_yosys.v,$(2)/1_2_yosys.sdc) run FLOW_VARIANT=$(3) SIGNOFF_MODE=mbist \
	  VIEWS_DIR=$(HANDOFF_DIR)/$(1) LOG_DIR=$(HANDOFF_DIR)/logs/$(1) \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_mbist
	$(call orfs,$(1),$(2)/1_2_yosys.v,$(2)/1_2_yosys.sdc) run FLOW_VARIANT=$(3) SIGNOFF_MODE=shift \
	  VIEWS_DIR=$(HANDOFF_DIR)/$(1) LOG_DIR=$(HANDOFF_DIR)/logs/$(1) \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_shift

	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/1_2_yosys.sdc $(HANDOFF_DIR)/$(1)/$(1).sdc
endef

handoff-port:
	$(call handoff,shaper_port,$(PORT_RESULTS),$(PORT_VARIANT),-D variant=$(PORT_VARIANT))

# The top's timing views are built on the partition's.
handoff-top: handoff-port
	$(call handoff,shaper_top,$(TOP_RESULTS),$(VARIANT),-D variant=$(VARIANT) -D port=$(PORT_VARIANT))

# SETUP ECO OF THE TOP
# The routed top of ECO_FROM is re-trimmed and resized against sign-off's slow
# and fast parasitics of it (a --only parasitics run), with the partition's
# mean register arrival on sign-off's extraction, into ECO_VARIANT, which then
# gets the flow's final report and GDS.
ECO_FROM         ?= base
ECO_VARIANT      ?= eco
ECO_SETUP_MARGIN ?= 0.05
ECO_SETUP_MOVES  ?= size
ECO_PARASITICS   ?= $(ROOT)/build/signoff/shaper_top.pre_eco
ECO_PORT_PARASITICS ?= $(ROOT)/build/signoff/shaper_port.pre_eco
ECO_FROM_RESULTS := $(FLOW_BUILD)/shaper_top/results/ihp-sg13g2/shaper_top/$(ECO_FROM)
ECO_RESULTS      := $(FLOW_BUILD)/shaper_top/results/ihp-sg13g2/shaper_top/$(ECO_VARIANT)

eco-top: VARIANT = $(ECO_VARIANT)
eco-top:
	$(PIN) signoff run signoff/shaper_top.toml -D variant=$(ECO_FROM) -D port=$(PORT_VARIANT) \
	  --only parasitics --out $(ECO_PARASITICS) -j $(NUM_CORES)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROM_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb
	cp $(ECO_FROM_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_in.sdc
	cp $(ECO_FROM_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_FROM_RESULTS)/1_2_yosys.v $(ECO_FROM_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	mkdir -p $(subst /results/,/reports/,$(ECO_RESULTS))
	cp $(subst /results/,/reports/,$(ECO_FROM_RESULTS))/scan_chains.txt \
	  $(subst /results/,/reports/,$(ECO_FROM_RESULTS))/supply_taps.txt $(subst /results/,/reports/,$(ECO_RESULTS))/
	$(PIN) signoff run signoff/shaper_port.toml -D variant=$(PORT_VARIANT) \
	  --only parasitics --out $(ECO_PORT_PARASITICS) -j $(NUM_CORES)
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run FLOW_VARIANT=$(PORT_VARIANT) CORNERS=slow \
	  CLOCK_SPEF=$(ECO_PORT_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_REPORT=$(ECO_RESULTS)/shaper_port_clock_signoff.txt \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_clock_report.tcl RUN_LOG_NAME_STEM=7_clock_signoff
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run \
	  ECO_PARASITICS=$(ECO_PARASITICS)/parasitics ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)" \
	  CLOCK_PORT_REPORT=$(ECO_RESULTS)/shaper_port_clock_signoff.txt \
	  RUN_SCRIPT=$(ROOT)/flow/shaper_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) do-6_final.sdc do-6_report do-gds
	$(call stage_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC),6_final)
	$(call stage_image,shaper_top,$(TOP_NETLIST),$(TOP_SDC),6_final)
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_WIDTH=800 IMAGE_FILE=$(FLOW_BUILD)/shaper_top/top_small.png \
	  RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_small_image
