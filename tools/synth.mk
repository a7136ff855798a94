# SYNTHESIS
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
GATESYN := taskset -c $(CPUS) gatesyn

synth-port: $(PORT_NETLIST)
synth-top: $(TOP_NETLIST)
synth-port-sweep: build/synth/shaper_port_s8/shaper_port.v build/synth/shaper_port_s32/shaper_port.v

$(PORT_NETLIST): tools/synth.tcl constraints/shaper_port.sdc $(PORT_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top=shaper_port out=$(@D) resets=rst_n threads=$(THREADS) \
	    sdc=constraints/shaper_port.sdc files="$(PORT_RTL)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true

# The sweep overrides the parameter on the command line, so the RTL keeps its own default.
build/synth/shaper_port_s%/shaper_port.v: tools/synth.tcl constraints/shaper_port.sdc $(PORT_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top=shaper_port out=$(@D) resets=rst_n threads=$(THREADS) \
	    parameter=SUBSCRIBERS=$* sdc=constraints/shaper_port.sdc files="$(PORT_RTL)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true

# The partition stays a black box, timed by its own view once the layout has written one.
PORT_VIEW ?= build/flow/shaper_port/results/ihp-sg13g2/shaper_port/base/shaper_port_slow.lib

$(TOP_NETLIST): tools/synth.tcl constraints/shaper_top.sdc $(TOP_RTL) $(wildcard $(PORT_VIEW))
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top=shaper_top out=$(@D) resets="rst_n mrst_n" threads=$(THREADS) late_derate=1.10 \
	    blackbox=shaper_port $(if $(wildcard $(PORT_VIEW)),view=$(PORT_VIEW)) \
	    sdc=constraints/shaper_top.sdc files="$(TOP_RTL)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real
# folder behind build/ with every input copied one folder below.
EQ_PORT := build/synth/eqcheck/shaper_port

eqcheck-port: $(PORT_NETLIST)
	rm -rf $(EQ_PORT)
	mkdir -p $(EQ_PORT)/in
	cp $(SYNTH_LIBS) $(EQ_PORT)/in/
	cp $(PORT_NETLIST) $(EQ_PORT)/in/shaper_port.v
	cp -r $(dir $(PORT_NETLIST))stages $(EQ_PORT)/in/stages
	$(GATESYN) ref --top shaper_port $(addprefix --lib $(EQ_PORT)/in/,$(notdir $(SYNTH_LIBS))) \
	    -o $(EQ_PORT)/in/ref.v --findings $(EQ_PORT)/in/ref.findings $(PORT_RTL)
	cp tools/eqcheck_port.yml $(EQ_PORT)/job.yml
	cd $$(realpath $(EQ_PORT)) && taskset -c $(CPUS) eqcheck --config job.yml > eqcheck.out 2>&1; \
	    status=$$?; tail -1 eqcheck.out; exit $$status
