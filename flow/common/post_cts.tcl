# PORT BUDGETS
# The SDC times the ports from the registers' mean clock arrival, which exists
# only once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level's own changes to the tree, after which the budgets are read again
if { [info exists ::env(POST_CTS_TREE_TCL)] } {
  source $::env(POST_CTS_TREE_TCL)
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# TIMING REPAIR
# A level may keep the repair from placing cells again behind the tree. At the
# top that moved clock buffers and registers by up to 300 um, and registers
# came up to 0.9 ns later than the tree had balanced them.
set repair_args {}
if { [info exists ::env(POST_CTS_REPAIR_ARGS)] } {
  set repair_args $::env(POST_CTS_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args

# SLEWS OF NETS UNDER CASE ANALYSIS
# Repair leaves the nets behind a port under case analysis, such as the top's
# test_mode, with all their loads, and timing repair takes buffers off them,
# since they carry no timing. Sign-off still holds them to the slew limit, so
# the case is lifted for one more repair of slews.
if { [info exists ::env(CASE_ANALYSIS_PORTS)] } {
  set held [get_ports $::env(CASE_ANALYSIS_PORTS)]
  unset_case_analysis $held
  repair_design -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
  set_case_analysis 0 $held
}
detailed_placement
check_placement -verbose
