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
repair_timing_helper

# SLEWS OF PORTS UNDER CASE ANALYSIS
# Placement's repair leaves the nets of ports under case analysis, such as the
# top's test_mode, with all their loads, and timing repair takes buffers off
# them, since they carry no timing. Sign-off still holds them to the slew limit.
if { [info exists ::env(REPAIR_CASE_PORTS)] } {
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
}
detailed_placement
check_placement -verbose
