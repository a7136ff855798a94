# BLOCK VIEWS
# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The constraints are read without their driving cells, which
# would be counted into every arc of the model and hide hold at the top.
# ABSTRACT_STAGE names the database: the placed one until the block is routed.
# The same script writes the top's views, with the partitions timed through
# their own timing views, which the top reads as macros.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(ABSTRACT_SPEF)] } {
  # Hand-off views take sign-off's extraction of the view's own corner.
  read_spef $::env(ABSTRACT_SPEF)
} elseif { [string index $stage 0] >= 6 } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc $::env(DESIGN_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $views_dir
write_timing_model $views_dir/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if { $::env(CORNERS) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}

# CLOCK ARRIVALS
if { $::clock_tree_built && $::env(CORNERS) == "slow" } {
  set ::env(CLOCK_REPORT) $views_dir/$::env(DESIGN_NAME)_clock.txt
  source [file join [file dirname [info script]] clock_report.tcl]
}
