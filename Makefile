SHELL := /bin/bash

# SOURCES
# File lists follow the design descriptions, with every RTL file of a level as the fallback.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

PORT_RTL ?= $(or $(call design_files,designs/shaper_port.json),$(wildcard rtl/lib/*.sv rtl/port/*.sv))
TOP_RTL ?= $(or $(call design_files,design.json),$(wildcard rtl/lib/*.sv rtl/port/*.sv rtl/top/*.sv))

# Every job runs on these cores, with this many threads.
CPUS ?= 4-7
THREADS ?= 4

PORT_NETLIST := build/synth/shaper_port/shaper_port.v
TOP_NETLIST := build/synth/shaper_top/shaper_top.v

# The placed partition, once the layout flow has written it; until then the netlist stands in.
PORT_PLACED_DEF ?= build/flow/shaper_port/results/ihp-sg13g2/shaper_port/base/3_place.def

.PHONY: synth-port synth-top synth-port-sweep equiv-port early early-port early-top bench mutants coverage

include tools/synth.mk
-include tools/flow.mk
include scripts/power.mk
include scripts/checks.mk
include scripts/density.mk
include scripts/overflow.mk

# SIGN-OFF
SIGNOFF := taskset -c $(CPUS) signoff
# Sign-off's own jobs; the layout flow keeps THREADS, since its results repeat only at a fixed count.
SIGNOFF_JOBS ?= $(THREADS)

early: early-port early-top

early-port: $(PORT_NETLIST)
	$(SIGNOFF) run signoff/shaper_port.toml --early $(or $(wildcard $(PORT_PLACED_DEF)),$(PORT_NETLIST)) -j $(THREADS)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/shaper_top.toml --early $(TOP_NETLIST) -j $(THREADS)

bench:
	$(SIGNOFF) run signoff/shaper_top.toml --only lock,design,bench --out build/signoff/shaper_top.bench -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/shaper_top.toml --only mutants --out build/signoff/shaper_top.mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run signoff/shaper_top.toml --only lock,design,coverage --out build/signoff/shaper_top.coverage -j $(THREADS)

# HAND-OFF VIEWS
# Views of both routed levels, checked and listed with their checksums in build/views/MANIFEST.txt
.PHONY: views liberty-check

views: handoff-port handoff-top
	$(MAKE) --no-print-directory liberty-check
	taskset -c $(CPUS) python3 scripts/views_manifest.py $(HANDOFF_DIR) --port-variant $(PORT_VARIANT) --top-variant $(VARIANT) \
	  --partition-views $(PORT_RESULTS)

# The Liberty views' interface arcs against the timer on the hand-off netlist and sign-off's parasitics.
# The tolerance is derived in the integration notes, "Liberty check".
LIBERTY_TOLERANCE_PS ?= 15

liberty-check:
	taskset -c $(CPUS) python3 scripts/check_liberty.py $(HANDOFF_DIR) --timer "$(STA_RUN)" \
	  --tolerance-ps $(LIBERTY_TOLERANCE_PS) --out $(HANDOFF_DIR)/logs/liberty

# TESTS
.PHONY: ci test-python

test-python:
	python3 -m pytest -q tests

# What CI runs on every landing: model and script tests, the bench's SRAM model against the kit's,
# the top's bench, coverage and mutants, the SRAM power settings against the bench, the partition through
# placement with its floorplan check and equivalence, and the early sign-off of both levels.
ci: test-python sram-model-compare bench coverage mutants sram-power-check place-port floorplan-check equiv-placed-port early

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: both levels to GDS and their views, the sign-off command on each, and the
# project's own checks of what it does not judge. Every step runs, and any failure fails the target.
.PHONY: signoff layout

# The top is routed as variant base, and its setup ECO against sign-off's
# parasitics gives variant eco, which is the one signed off. The goal is +0.463 ns
# of setup on sign-off's figure, and the ECO aims at 0.65 ns in its own timing of
# sign-off's parasitics, by sizing and by taking out buffers: at 0.6 ns the core
# reset's recovery ended at +0.465 ns, at 0.65 ns at +0.558 ns (trial t1).
TOP_ECO_SETUP_MARGIN ?= 0.65
TOP_ECO_SETUP_MOVES  ?= size,unbuffer

layout: route-port views-port synth-top route-top
	$(MAKE) --no-print-directory eco-top ECO_FROM=base ECO_VARIANT=eco PORT_VARIANT=base \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SETUP_MOVES=$(TOP_ECO_SETUP_MOVES)

SIGNOFF_CHECKS = views floorplan-check checks sram-power-check power-ratios flat-timing clock-slew clock-tree ir-map spare-check \
  overflow-check

signoff: layout
	@status=0; \
	$(SIGNOFF) run signoff/shaper_port.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/shaper_top.toml -D variant=eco -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check VARIANT=eco PORT_VARIANT=base THREADS=$(SIGNOFF_JOBS) || { echo "FAIL make $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory strip-density VARIANT=base THREADS=$(SIGNOFF_JOBS) || { echo "FAIL make strip-density"; status=1; }; \
	$(MAKE) --no-print-directory strip-free-sites VARIANT=eco THREADS=$(SIGNOFF_JOBS) || { echo "FAIL make strip-free-sites"; status=1; }; \
	exit $$status

# KIT'S EXTRA DRC RULES
# Left out of both levels' sign-off above 10,000 cells, as a release run leaves them out. They run once
# before hand-off on the partition and on the top, each in a run of its own (hours, mostly on one core).
.PHONY: drc-extra-port drc-extra-top

drc-extra-port:
	$(SIGNOFF) run signoff/shaper_port_drc.toml --only drc --out build/signoff/shaper_port.drc_extra -j $(THREADS)

drc-extra-top:
	$(SIGNOFF) run signoff/shaper_top_drc.toml --only drc --out build/signoff/shaper_top.drc_extra -j $(THREADS)
