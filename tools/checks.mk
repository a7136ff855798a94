# SIMULATION
# Poppy runs four-state and starts every register at X. Specify blocks are
# switched off because the kit's cell models give only zero delays.
SIMULATE ?= $(if $(CPUS),taskset -c $(CPUS)) poppy sim --threads $(or $(THREADS),4) -nospecify -f {files} --top {top}
