# GLOBAL ROUTE OVERFLOW
# A global route of every signal net from scratch on a final database, with the top's own global
# route settings, measures its overflow. The comparison fails when the later top, by default release
# 1.2's ECO'd top, has more overflow than the earlier one, release 1.1's signed-off top.
.PHONY: overflow-before overflow-after overflow-compare

OVERFLOW_BEFORE_DB  ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/eco/6_final.odb
OVERFLOW_AFTER_DB   ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/pair/6_final.odb
OVERFLOW_PORT_VIEWS ?= build/flow/shaper_port/results/ihp-sg13g2/shaper_port/base
OVERFLOW_BUILD      ?= build/overflow
OVERFLOW_THREADS    ?= 2
OVERFLOW_WORST      ?= 20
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

overflow-before:
	$(call overflow_session,$(OVERFLOW_BEFORE_DB),$(OVERFLOW_BUILD)/before)

overflow-after:
	$(call overflow_session,$(OVERFLOW_AFTER_DB),$(OVERFLOW_BUILD)/after)

overflow-compare: overflow-before overflow-after
	python3 scripts/overflow_compare.py $(OVERFLOW_BUILD)/before/overflow.rpt $(OVERFLOW_BUILD)/after/overflow.rpt \
	  --worst $(OVERFLOW_WORST) --out $(OVERFLOW_BUILD)/compare.txt
