# PORT BUDGETS ON ROUTED WIRES
# The reference register of the port delays was chosen after the tree, on
# estimated wires. Routed, the north strip's registers come up to 0.4 ns later
# than the port registers, and the final reports and sign-off choose another
# reference. The constraints are read again on extracted wires, so that the
# repair below works against the same register.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] post_detail_route.tcl]
