# TIMING ECO OF THE FUNCTIONAL ECO
# The functional ECO repairs its nets on estimated wires. Here the cells that
# it added are buffered, resized or moved against sign-off's own parasitics of
# its routed result, with every cell and net of release 1.1 held, and only
# the nets of changed cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]

# CELLS OF THE FUNCTIONAL ECO
set added [dict create]
set names [open $::env(ECO_ADDED)]
foreach name [split [string trim [read $names]] "\n"] {
  dict set added $name 1
}
close $names

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# HELD
# Only the nets that break a slew or load limit on these parasitics stay
# open. Buffers that the band has no room for beside their wires would be
# placed far off, so nothing else is repaired for setup.
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
set open_nets [dict create]
foreach line [split $violations "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name pin] } {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
      dict set open_nets [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
}
utl::info FLW 731 "Timing ECO: [dict size $open_nets] nets over a slew or load limit."
set held {}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $added [$inst getName]] } {
    continue
  }
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# REPAIR
# Setup met on these parasitics is left as it is: a setup repair that may
# move the new cells made it worse on the crowded band.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again -skip_last_gasp
detailed_placement
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS OF CHANGED CELLS
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 730 "Timing ECO: $changed cells added, resized or moved, [dict size $touched] nets routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
