ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
LAYPNR     ?= /usr/local/bin/laypnr
OPENROAD   ?= openroad
PYTHON     ?= python3
NUM_CORES  ?= $(or $(THREADS),4)
PIN        := $(if $(CPUS),taskset -c $(CPUS))
FLOW_BUILD := $(ROOT)/build/flow

PORT_NETLIST ?= $(ROOT)/build/synth/shaper_port/shaper_port.v
PORT_SDC     ?= $(ROOT)/constraints/shaper_port.sdc
TOP_NETLIST  ?= $(ROOT)/build/synth/shaper_top/shaper_top.v
TOP_SDC      ?= $(ROOT)/constraints/shaper_top.sdc

stage_dir = $(FLOW_BUILD)/$(1)/$(2)/ihp-sg13g2/$(1)/base
PORT_RESULTS := $(call stage_dir,shaper_port,results)
PORT_REPORTS := $(call stage_dir,shaper_port,reports)
TOP_RESULTS  := $(call stage_dir,shaper_top,results)
TOP_REPORTS  := $(call stage_dir,shaper_top,reports)

# The flow is told that its netlist is already built (-o), so it never
# rebuilds on that account. The restart rules below take over that part.
orfs = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) PORT_VIEWS=$(PORT_RESULTS) \
  SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) DESIGN_SDC=$(abspath $(3)) \
  -o $(call stage_dir,$(1),results)/1_2_yosys.v -o $(call stage_dir,$(1),results)/1_2_yosys.sdc

# A stage whose inputs changed is removed, and the flow redoes it and all after it.
define restart
	@for f in $(2); do \
	  if [ -e $(1) ] && [ $$f -nt $(1) ]; then echo "$$f changed: redoing $(notdir $(1))"; rm -f $(1); fi; \
	done
endef

# Hooks that the flow's own make rules don't list as inputs
define restarts
	$(call restart,$(2)/1_synth.odb,$(abspath $(3) $(4)))
	$(call restart,$(2)/2_1_floorplan.odb,$(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/common/tracks.tcl \
	  $(ROOT)/flow/common/fastroute.tcl $(ROOT)/flow/common/scan_swap.tcl)
	$(call restart,$(2)/3_1_place_gp_skip_io.odb,$(ROOT)/flow/common/scan_stitch.tcl)
	$(call restart,$(2)/3_3_place_gp.odb,$(ROOT)/flow/common/check_placed.tcl)
endef

# Placed DEF, summary at the slow corner and pictures
define placed_reports
	$(call orfs,$(1),$(2),$(3)) run CORNERS=slow \
	  RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report
	$(call orfs,$(1),$(2),$(3)) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_9_image
endef

.PHONY: port-inputs gpl-port place-port floorplan-check floorplan-check-test top-inputs place-top

# PARTITION
$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(PORT_RESULTS)/1_2_yosys.sdc: $(PORT_SDC)
	mkdir -p $(dir $@)
	cp $< $@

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
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run CORNERS=fast \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_fast

PORT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

floorplan-check:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(PORT_RESULTS)/3_place.def \
	  --settings $(ROOT)/flow/shaper_port/config.mk $(addprefix --lef ,$(PORT_LEFS))

# TOP
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cp $< $@

top-inputs: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call restarts,shaper_top,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC))
	$(call restart,$(TOP_RESULTS)/1_synth.odb,$(PORT_RESULTS)/shaper_port.lef \
	  $(PORT_RESULTS)/shaper_port_slow.lib $(PORT_RESULTS)/shaper_port_fast.lib)
	$(call restart,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,$(ROOT)/flow/shaper_top/supply_buses.tcl)

place-top: top-inputs
	$(call orfs,shaper_top,$(TOP_NETLIST),$(TOP_SDC)) place
	$(call placed_reports,shaper_top,$(TOP_NETLIST),$(TOP_SDC))

floorplan-check-test:
	$(PYTHON) $(ROOT)/tests/test_check_floorplan.py
