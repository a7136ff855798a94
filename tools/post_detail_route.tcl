# HOLD ON EXTRACTED WIRES
# Repair before this point runs on estimated wires, and a few hold ends come
# out just short once the block is extracted (one end at -0.021 ns in the
# partition). The router's own repair extracts, mends and routes again.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
