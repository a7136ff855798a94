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

# SETUP AND HOLD ON EXTRACTED WIRES
# Sign-off times the slow corner with the maximum RC, 12% more wire
# capacitance than the nominal rules that the flow extracts with. On the
# routed top that took up to 0.18 ns from a path (rc1), so setup is repaired
# to 0.25 ns on the nominal wires. The extraction's own share for late
# capacitance (-roughly) judges no nets, and the repair then stops (RCX-0612).
# Slews are held 15% below their limits for the same reason.
repair_routed_timing -setup_margin 0.25 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -case_ports -slew_margin 15]
