# STRIP DENSITY
# Cell area over row area in the bands of each OAM strip's leaf, reply and stage 3 registers, and
# in 50 um squares around each register, on the placed top.
.PHONY: strip-density strip-free-sites

DENSITY_STAGE ?= 3_place
DENSITY_DB    ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$(or $(VARIANT),base)/$(DENSITY_STAGE).odb
DENSITY_OUT   ?= build/density/$(or $(VARIANT),base)

strip-density:
	@mkdir -p $(DENSITY_OUT)
	@rm -f $(DENSITY_OUT)/strip_density.tsv
	DENSITY_DB=$(abspath $(DENSITY_DB)) DENSITY_OUT=$(abspath $(DENSITY_OUT)) \
	  $(STA_RUN) scripts/strip_density.tcl > $(DENSITY_OUT)/session.log 2>&1 || { tail -5 $(DENSITY_OUT)/session.log; exit 1; }
	column -t $(DENSITY_OUT)/strip_density.tsv

# FREE SITES
# Free (filled) sites within 20, 50 and 100 um of each strip's reply registers, leaf registers, leaf3
# registers and byte memory pins, on the final top, against release 1.2.1's 301 and 167 free sites within
# 20 um of the leaf3 registers of strips 0 and 3.
SITES_DB  ?= build/flow/shaper_top/results/ihp-sg13g2/shaper_top/$(or $(VARIANT),eco)/6_final.odb
SITES_OUT ?= build/sites/$(or $(VARIANT),eco)

strip-free-sites:
	@mkdir -p $(SITES_OUT)
	@rm -f $(SITES_OUT)/*.tsv $(SITES_OUT)/*.rpt
	SITES_DB=$(abspath $(SITES_DB)) SITES_OUT=$(abspath $(SITES_OUT)) SITES_BANDS='20 50 100' \
	  $(STA_RUN) scripts/free_sites.tcl > $(SITES_OUT)/session.log 2>&1 || { tail -5 $(SITES_OUT)/session.log; exit 1; }
	awk -F'\t' 'NR == 1 || ($$2 ~ /^(leaf3|reply_registers)$$/ && $$3 == 20)' $(SITES_OUT)/free_sites.tsv | column -t
