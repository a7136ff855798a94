# MODE CONSTRAINTS
# The constraints pick their mode from SIGNOFF_MODE and take the port budgets
# from the routed clock tree, so they are read on the final database with its
# SPEF, at the flow's own corners, and written back as plain SDC.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
