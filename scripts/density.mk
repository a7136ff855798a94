# STRIP DENSITY
# Cell area over row area in the bands of each OAM strip's leaf, reply and stage 3 registers, and
# in 50 um squares around each register, on the placed top.
.PHONY: strip-density

DENSITY_STAGE ?= 3_place
DENSITY_DB    ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$(or $(VARIANT),base)/$(DENSITY_STAGE).odb
DENSITY_OUT   ?= build/density/$(or $(VARIANT),base)

strip-density:
	@mkdir -p $(DENSITY_OUT)
	@rm -f $(DENSITY_OUT)/strip_density.tsv
	DENSITY_DB=$(abspath $(DENSITY_DB)) DENSITY_OUT=$(abspath $(DENSITY_OUT)) \
	  $(STA_RUN) scripts/strip_density.tcl > $(DENSITY_OUT)/session.log 2>&1 || { tail -5 $(DENSITY_OUT)/session.log; exit 1; }
	column -t $(DENSITY_OUT)/strip_density.tsv
