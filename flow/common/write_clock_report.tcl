# BLOCK CLOCK ON SIGN-OFF'S EXTRACTION
# The mean register arrival of the routed block, as its views count it, on the
# slow extraction in CLOCK_SPEF, for the ECO of the level above.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] clock_report.tcl]
