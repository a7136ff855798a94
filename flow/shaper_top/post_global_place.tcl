# AFTER GLOBAL PLACEMENT
# The SRAM read registers go to their pins first, so that the spare clusters of
# the stage 3 groups follow them. The spare cell script ends with the placement
# checks.
source [file join [file dirname [info script]] memory_registers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
