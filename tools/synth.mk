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

equiv-port: $(PORT_NETLIST)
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


# The placed partition, as the flow last leaves it before the clock tree: scan flops, stitched chains
# and placement buffers. scan_en is held at 0, and scan_out, which the RTL ties to 0, is taken off the
# reference and off a copy of the netlist, where it stays as a wire.
EQ_PLACED := build/eq_placed/shaper_port

.PHONY: equiv-placed-port

equiv-placed-port:
	@cmp -s $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v && [ $(PORT_RESULTS)/3_place.odb -nt $(PORT_RESULTS)/1_2_yosys.v ] \
	    || (echo "no placement of the current netlist in $(PORT_RESULTS): run place-port"; exit 1)
	rm -rf $(EQ_PLACED)
	mkdir -p $(EQ_PLACED)/in
	$(call orfs,shaper_port,$(PORT_NETLIST),$(PORT_SDC)) run VERILOG_FILE=$(abspath $(EQ_PLACED))/placed.v \
	    RUN_SCRIPT=$(ROOT)/tools/write_placed_verilog.tcl RUN_LOG_NAME_STEM=3_10_verilog > $(EQ_PLACED)/placed.log 2>&1 \
	    || (tail -20 $(EQ_PLACED)/placed.log; exit 1)
	sed -E -e '1,/\);$$/{/^ +scan_out,$$/d}' -e 's/^ output (\[[0-9]+:0\] )?scan_out;$$/ wire \1scan_out;/' \
	    $(EQ_PLACED)/placed.v > $(EQ_PLACED)/in/shaper_port.v
	cp $(SYNTH_LIBS) $(EQ_PLACED)/in/
	cp -r $(dir $(PORT_NETLIST))stages $(EQ_PLACED)/in/stages
	$(GATESYN) ref --top shaper_port $(addprefix --lib $(EQ_PLACED)/in/,$(notdir $(SYNTH_LIBS))) --remove-port scan_out \
	    -o $(EQ_PLACED)/in/ref.v --findings $(EQ_PLACED)/in/ref.findings $(PORT_RTL)
	sed 's/^threads: .*/threads: $(THREADS)/' tools/eqcheck_placed_port.yml > $(EQ_PLACED)/job.yml
	cd $$(realpath $(EQ_PLACED)) && taskset -c $(CPUS) eqcheck --config job.yml > eqcheck.out 2>&1; \
	    status=$$?; tail -1 eqcheck.out; exit $$status

# The same check on a copy of the placed netlist in which one and2 that feeds a flop's D is an or2,
# behind a flop that drives an output buffer where there is one, since that difference shows soonest.
# It reuses the inputs of the last equiv-placed-port, and passes only on exit 1.
EQ_SWAP := build/eq_placed/shaper_port_swap

.PHONY: equiv-placed-port-swap

equiv-placed-port-swap:
	@test -s $(EQ_PLACED)/in/ref.v || (echo "no inputs in $(EQ_PLACED): run equiv-placed-port"; exit 1)
	rm -rf $(EQ_SWAP)
	mkdir -p $(EQ_SWAP)
	cp -r $(EQ_PLACED)/in $(EQ_SWAP)/in
	sed 's/^threads: .*/threads: $(THREADS)/' tools/eqcheck_placed_port.yml > $(EQ_SWAP)/job.yml
	@inst=$$(awk 'function pin(p) { return match($$0, "\\." p "\\([^ )]+") ? substr($$0, RSTART + length(p) + 2, RLENGTH - length(p) - 2) : "" } \
	    /^ sg13g2_/ { cell = $$1; inst = $$2 } \
	    inst ~ /^output[0-9]+$$/ && pin("A") != "" { port_net[pin("A")] = 1 } \
	    cell == "sg13g2_sdfrbp_1" && pin("D") != "" { d[inst] = pin("D") } \
	    cell == "sg13g2_sdfrbp_1" && pin("Q") != "" { q[inst] = pin("Q") } \
	    cell == "sg13g2_and2_1" && inst ~ /^_[0-9]+_$$/ && pin("X") != "" { n++; name[n] = inst; out[n] = pin("X") } \
	    END { for (f in d) { flop_d[d[f]] = 1; if (q[f] in port_net) port_d[d[f]] = 1 } \
	          for (i = 1; i <= n; i++) if (out[i] in port_d) { print name[i]; exit } \
	          for (i = 1; i <= n; i++) if (out[i] in flop_d) { print name[i]; exit } }' $(EQ_PLACED)/in/shaper_port.v); \
	  test -n "$$inst" || { echo "no and2 feeds a flop's D"; exit 1; }; \
	  echo "sg13g2_and2_1 $$inst becomes sg13g2_or2_1"; \
	  sed -i "s/^ sg13g2_and2_1 $$inst (/ sg13g2_or2_1 $$inst (/" $(EQ_SWAP)/in/shaper_port.v; \
	  ! cmp -s $(EQ_PLACED)/in/shaper_port.v $(EQ_SWAP)/in/shaper_port.v
	cd $$(realpath $(EQ_SWAP)) && taskset -c $(CPUS) eqcheck --config job.yml > eqcheck.out 2>&1; \
	    status=$$?; tail -1 eqcheck.out; test $$status -eq 1
