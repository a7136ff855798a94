# WIRE ESTIMATES
# Estimates foretell the extraction rules that sign-off extracts with. The
# platform's layer values alone put Metal5 at half the capacitance that
# extraction finds and Metal2 to Metal5 at 1.5 to 6 times its resistance, so
# weak clock and data drivers on long upper-layer wires came out up to
# 0.6 ns later after routing than the tree builder and repair had planned.
# The picture and power sessions run in a tool without the command and keep
# the platform's values.
if {[info commands set_extraction_rules_file] ne ""} {
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
source $::env(PLATFORM_DIR)/setRC.tcl
