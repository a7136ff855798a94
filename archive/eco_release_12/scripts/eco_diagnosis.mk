# RELEASE 1.2 DIAGNOSIS
# Release 1.1's routed top (before) against the ECO'd top (after), each on its own sign-off parasitics:
# clock paths and clock net loads, the worst setup paths, and free sites beside the OAM strips.
.PHONY: eco-diagnosis eco-timing eco-timing-compare eco-free-sites

include tools/checks.mk

DIAG_BUILD        ?= build/eco_diagnosis
DIAG_RESULTS      ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top
DIAG_BEFORE_DB    ?= $(DIAG_RESULTS)/eco/6_final.odb
DIAG_AFTER_DB     ?= $(DIAG_RESULTS)/pair/6_final.odb
DIAG_BEFORE_SPEF  ?= build/signoff/shaper_top/parasitics
DIAG_AFTER_SPEF   ?= build/signoff/shaper_top_eco/parasitics
DIAG_PORT_VIEWS   ?= build/flow/shaper_port/results/ihp-sg13g2/shaper_port/base
DIAG_CORNERS      ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
DIAG_PATHS        ?= 20
DIAG_REGISTERS    ?= g_oam[1].u_oam.bytes_value5[23]$$_DFF_PP0_/CLK g_oam[2].counter_released[2]$$_DFF_PP0_/CLK
DIAG_ENDPOINTS    ?= g_oam[0].u_oam.access_read_data[21]$$_DFF_P_/D g_oam[2].u_oam.frames_data3[4]$$_DFF_PP0_/D
DIAG_RISE_LIMIT   ?= 0.020
DIAG_BANDS        ?= 20 50 100

eco-diagnosis: eco-timing-compare eco-free-sites

# TIMING SESSIONS
# One session for each release and corner, as in the flat timing.
diag_sessions = $(foreach side,before after,$(foreach corner,$(DIAG_CORNERS),$(DIAG_BUILD)/timing/$(side)/$(corner)/summary.rpt))

# A session that fails stops make, with the end of its log.
define diag_session
@mkdir -p $(@D)
@rm -f $(@D)/*.rpt $(@D)/*.tsv $(@D)/*.txt
TIMING_DB=$(abspath $(1)) TIMING_SPEF=$(abspath $(2))/$*.spef TIMING_CORNER=$* \
  TIMING_PORT_VIEWS=$(abspath $(DIAG_PORT_VIEWS)) TIMING_OUT=$(abspath $(@D)) TIMING_PATHS=$(DIAG_PATHS) \
  TIMING_REGISTERS='$(DIAG_REGISTERS)' TIMING_ENDPOINTS='$(DIAG_ENDPOINTS)' \
  $(STA_RUN) scripts/eco_timing.tcl > $(@D)/session.log 2>&1 || { tail -5 $(@D)/session.log; exit 1; }
endef

$(DIAG_BUILD)/timing/before/%/summary.rpt: FORCE
	$(call diag_session,$(DIAG_BEFORE_DB),$(DIAG_BEFORE_SPEF))

$(DIAG_BUILD)/timing/after/%/summary.rpt: FORCE
	$(call diag_session,$(DIAG_AFTER_DB),$(DIAG_AFTER_SPEF))

eco-timing: $(diag_sessions)

eco-timing-compare: eco-timing
	python3 scripts/eco_diagnosis.py timing --before $(DIAG_BUILD)/timing/before --after $(DIAG_BUILD)/timing/after \
	  --corners $(DIAG_CORNERS) --registers '$(DIAG_REGISTERS)' --rise-limit $(DIAG_RISE_LIMIT) \
	  --before-spef $(DIAG_BEFORE_SPEF)/$(firstword $(DIAG_CORNERS)).spef \
	  --after-spef $(DIAG_AFTER_SPEF)/$(firstword $(DIAG_CORNERS)).spef --out $(DIAG_BUILD)/timing

# FREE SITES
# Counted on release 1.1's top. The session on the ECO'd top lists the cells that release 1.1 lacks.
eco-free-sites:
	@mkdir -p $(DIAG_BUILD)/sites/before $(DIAG_BUILD)/sites/after
	@rm -f $(DIAG_BUILD)/sites/*/*.tsv $(DIAG_BUILD)/sites/*/*.rpt $(DIAG_BUILD)/sites/sites.md
	SITES_DB=$(abspath $(DIAG_BEFORE_DB)) SITES_OUT=$(abspath $(DIAG_BUILD)/sites/before) SITES_BANDS='$(DIAG_BANDS)' \
	  $(STA_RUN) scripts/free_sites.tcl > $(DIAG_BUILD)/sites/before/session.log 2>&1 \
	  || { tail -5 $(DIAG_BUILD)/sites/before/session.log; exit 1; }
	SITES_DB=$(abspath $(DIAG_AFTER_DB)) SITES_OUT=$(abspath $(DIAG_BUILD)/sites/after) SITES_BANDS='$(DIAG_BANDS)' \
	  SITES_REFERENCE=$(abspath $(DIAG_BUILD)/sites/before/instances.tsv) \
	  $(STA_RUN) scripts/free_sites.tcl > $(DIAG_BUILD)/sites/after/session.log 2>&1 \
	  || { tail -5 $(DIAG_BUILD)/sites/after/session.log; exit 1; }
	python3 scripts/eco_diagnosis.py sites --before $(DIAG_BUILD)/sites/before --after $(DIAG_BUILD)/sites/after \
	  --out $(DIAG_BUILD)/sites

FORCE:
