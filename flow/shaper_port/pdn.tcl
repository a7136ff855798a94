# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. The top covers each of them
# with a TopMetal2 strap, so the pitch is chosen to put both partition columns
# on one strap pattern: block width plus channel is a whole number of pitches.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $::env(SUPPLY_STRAP_PITCH) -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The stock grid never reaches the SRAMs' Metal4 supply pins, so Metal5
# straps cross them over the array, where all three supplies run the full height.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
