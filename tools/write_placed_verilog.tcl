# PLACED NETLIST
# The partition as placement leaves it, scan flops, chains and buffers included.
read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(VERILOG_FILE)
