# SIMULATION
# Poppy runs four-state and starts every register at X. Specify blocks are
# switched off because the kit's cell models give only zero delays.
SIMULATE ?= $(if $(CPUS),taskset -c $(CPUS)) poppy sim --threads $(or $(THREADS),4) -nospecify -f {files} --top {top}

# TIMING SESSIONS
# The router's timer reads a partition copy's SPEF under its instance name only when the design is linked
# with its hierarchy, which scripts/flat_timing.tcl does wherever read_lef exists.
STA_RUN ?= $(if $(CPUS),taskset -c $(CPUS)) laypnr -no_init -no_splash -threads $(or $(THREADS),4) -exit

# OVERFLOW MEASURE
# When its rounds against overflow stall, laypnr's global_route may route the upper layers off their
# tracks (GRT-9013) and start again with about a fifth more Metal4. The measure keeps every route on
# the tracks, so that the databases it compares are routed against the same capacity.
OVERFLOW_ROUTE_ARGS ?= -keep_to_tracks
