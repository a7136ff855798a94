# GLOBAL ROUTE OVERFLOW
# A global route of every signal net from scratch on a final database, with the top's own global
# route settings, measures its overflow. overflow-check holds the final top to release 1.1's figure by
# this method (make-signoff-4, run record "Global route overflow of both releases"), since main no
# longer builds release 1.1. overflow-compare sets two databases side by side, for trials.
.PHONY: overflow-before overflow-after overflow-compare overflow-final overflow-check

OVERFLOW_DB         ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$(or $(VARIANT),eco)/6_final.odb
OVERFLOW_BEFORE_DB  ?= $(OVERFLOW_DB)
OVERFLOW_AFTER_DB   ?= $(OVERFLOW_DB)
OVERFLOW_PORT_VIEWS ?= build/flow/shaper_port/results/ihp-sg13g2/shaper_port/base
OVERFLOW_BUILD      ?= build/overflow
OVERFLOW_THREADS    ?= 2
OVERFLOW_WORST      ?= 20
OVERFLOW_LIMIT      ?= 236
OVERFLOW_LIMIT_ROUTE_ARGS ?= -congestion_iterations 100 -congestion_report_iter_step 5 -verbose -allow_congestion -keep_to_tracks
# 1 runs the global route hook whole, antenna diodes and detailed placement included, for a database
# from before the flow's global route.
OVERFLOW_WHOLE_HOOK ?= 0

# Arguments: database, output folder. The session reads the SDC beside the database.
define overflow_session
	@mkdir -p $(2)
	@rm -f $(2)/overflow.rpt $(2)/congestion*.rpt
	OVERFLOW_DB=$(abspath $(1)) OVERFLOW_OUT=$(abspath $(2)) OVERFLOW_PORT_VIEWS=$(abspath $(OVERFLOW_PORT_VIEWS)) \
	  OVERFLOW_THREADS=$(OVERFLOW_THREADS) OVERFLOW_WORST=$(OVERFLOW_WORST) OVERFLOW_WHOLE_HOOK=$(OVERFLOW_WHOLE_HOOK) \
	  OVERFLOW_ROUTE_ARGS="$(OVERFLOW_ROUTE_ARGS)" \
	  FLOW_HOME=$(FLOW_HOME) $(STA_RUN) scripts/measure_overflow.tcl > $(2)/session.log 2>&1 \
	  || { tail -n 3 $(2)/session.log; echo "FAIL overflow session: $(2)/session.log"; exit 1; }
	@grep "^Overflow " $(2)/session.log
endef

overflow-final:
	$(call overflow_session,$(OVERFLOW_DB),$(OVERFLOW_BUILD)/final)

overflow-check: overflow-final
	python3 scripts/overflow_compare.py $(OVERFLOW_BUILD)/final/overflow.rpt --limit $(OVERFLOW_LIMIT) \
	  --limit-route-args "$(OVERFLOW_LIMIT_ROUTE_ARGS)" --out $(OVERFLOW_BUILD)/check.txt

overflow-before:
	$(call overflow_session,$(OVERFLOW_BEFORE_DB),$(OVERFLOW_BUILD)/before)

overflow-after:
	$(call overflow_session,$(OVERFLOW_AFTER_DB),$(OVERFLOW_BUILD)/after)

overflow-compare: overflow-before overflow-after
	python3 scripts/overflow_compare.py $(OVERFLOW_BUILD)/before/overflow.rpt $(OVERFLOW_BUILD)/after/overflow.rpt \
	  --worst $(OVERFLOW_WORST) --out $(OVERFLOW_BUILD)/compare.txt
