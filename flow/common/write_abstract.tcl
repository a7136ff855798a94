# BLOCK VIEWS
# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The constraints are read without their driving cells, which
# would be counted into every arc of the model and hide hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if { $::env(CORNERS) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
