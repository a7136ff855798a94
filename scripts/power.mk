# POWER BY GROUP
# The timer's power of every level in each bench window, split into clock
# network, registers, logic and SRAMs, with the counted SRAM access power of
# signoff/power added as sign-off adds it. It judges no target. The idle and
# one-port ratios stand on make power-ratios, and power-check only makes sure
# that the estimate is complete.
.PHONY: power power-check power-ratios sram-power sram-power-check sram-power-compare

POWER_BUILD    ?= build/power
POWER_PORT_DIR ?= build/flow/shaper_port/results/ihp-sg13g2/shaper_port/$(or $(PORT_VARIANT),base)
POWER_TOP_DIR  ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$(or $(VARIANT),base)
POWER_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_RC       ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/setRC.tcl
# The routed layouts by default; 3_place gives the early estimate on placement wires.
POWER_STAGE    ?= 6_final

# The placed databases are read by the layout tool itself, since their schema is newer than OpenROAD's.
POWER_STA ?= $(or $(TIMER),openroad)

POWER_CELL_LIB := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_2P  := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_SRAM_1P  := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# The partition's own power comes from its copies, so the top links it by its slow view only.
power:
	python3 scripts/power_estimate.py --build $(POWER_BUILD) --sta $(POWER_STA) \
	  --cpus $(CPUS) --threads $(THREADS) --rc $(POWER_RC) \
	  --port-db $(POWER_PORT_DIR)/$(POWER_STAGE).odb --port-sdc $(POWER_PORT_DIR)/$(POWER_STAGE).sdc \
	  --port-libs $(POWER_CELL_LIB) $(POWER_SRAM_2P) $(POWER_SRAM_1P) \
	  --top-db $(POWER_TOP_DIR)/$(POWER_STAGE).odb --top-sdc $(POWER_TOP_DIR)/$(POWER_STAGE).sdc \
	  --top-libs $(POWER_CELL_LIB) $(POWER_SRAM_2P) $(POWER_PORT_DIR)/shaper_port_slow.lib \
	  --sram-settings $(SRAM_POWER_SETTINGS)

power-check:
	python3 scripts/power_estimate.py --check $(POWER_BUILD)/summary.json

# POWER RATIOS FROM SIGN-OFF
# The figures that stand for the idle and one-port targets in make signoff.
# Each bench run's steady window goes through sign-off's own power check. The
# partition's whole run gives its full load; the top's runs count each
# partition copy at a fixed power, which the ratio script takes out again.
POWER_RUNS ?= build/signoff
POWER_TOP_WINDOW ?= signoff/power/shaper_top_window.toml
POWER_PORT_RUN ?= $(POWER_RUNS)/shaper_port

power-ratios:
	for run in idle one_port; do \
	  $(SIGNOFF) run signoff/shaper_port.toml -D variant=$(or $(PORT_VARIANT),base) -D workload=$$run \
	    --only power --out $(POWER_RUNS)/shaper_port.window_$$run -j $(THREADS) || exit 1; \
	done
	for run in workload idle one_port; do \
	  $(SIGNOFF) run $(POWER_TOP_WINDOW) -D variant=$(or $(VARIANT),base) -D port=$(or $(PORT_VARIANT),base) \
	    -D workload=$$run --only power --out $(POWER_RUNS)/shaper_top.window_$$run -j $(THREADS) || exit 1; \
	done
	@mkdir -p $(POWER_BUILD)
	python3 scripts/power_ratios.py --out $(POWER_BUILD)/ratios.json --port-workload $(POWER_PORT_RUN) \
	  --port-idle $(POWER_RUNS)/shaper_port.window_idle --port-one-port $(POWER_RUNS)/shaper_port.window_one_port \
	  $(foreach run,workload idle one_port,--top-$(subst _,-,$(run)) $(POWER_RUNS)/shaper_top.window_$(run))

# SRAM ACCESS POWER
# Each SRAM's clock edges in the bench's power windows, with the energy that the
# Liberty gives each, as macro_mw settings of both levels for each bench run.
# Sign-off's own figure takes the enables' static probabilities in place of
# their values at the edges and counts about one access in 30 to 150.
SRAM_POWER_BUILD    ?= $(POWER_BUILD)/sram
SRAM_POWER_SETTINGS ?= signoff/power
SRAM_POWER_DESIGN   ?= design.json
SRAM_POWER_TB       ?= tb/sram_models.sv
# The bench runs on its own SRAM model, which every sign-off simulation takes in
# place of the kit's, since its checks use the model's package.
SRAM_POWER_MODELS = $(filter-out $(CHECK_KIT)/sg13g2_sram/%,$(CHECK_MODELS)) $(SRAM_POWER_TB)
SRAM_POWER = python3 scripts/sram_power.py --liberty $(POWER_SRAM_2P) $(POWER_SRAM_1P) --out $(SRAM_POWER_BUILD) \
  --design $(SRAM_POWER_DESIGN) \
  --models $(SRAM_POWER_MODELS) --simulate "$(SIMULATE)"

sram-power:
	$(SRAM_POWER) --settings $(SRAM_POWER_SETTINGS)

sram-power-check:
	$(SRAM_POWER) --check-settings $(SRAM_POWER_SETTINGS)

# Against the runs of make power-ratios, with the partition's whole run for its full load
sram-power-compare:
	$(SRAM_POWER) --compare shaper_port:workload=$(POWER_RUNS)/shaper_port \
	  $(foreach run,idle one_port,shaper_port:$(run)=$(POWER_RUNS)/shaper_port.window_$(run)) \
	  $(foreach run,workload idle one_port,shaper_top:$(run)=$(POWER_RUNS)/shaper_top.window_$(run))
