# SLEW AND SETUP ECO ON THE ROUTED TOP
# The flow extracts with nominal RC, while sign-off times the slow corner with
# its maximum RC, 12% more capacitance. A few top nets and paths pass in the
# flow and miss there. They are buffered or resized against sign-off's own
# parasitics, and only the nets of new, resized or moved cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end

# CELLS AS ROUTED
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# SLEWS AND RESIZE
# Long nets that the router led round crowded spots can still pass the slew
# limit on sign-off's parasitics. They are buffered first, with the case
# analysis of the static test pins lifted, which would keep their nets whole.
# The hold repair before it takes the wires off every net that it changes, and
# such a net is then timed on its global route, so the slews are repaired with
# the flow's own margin.
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] clock_retrim.tcl]
repair_timing -hold -hold_margin 0.05
set held [get_ports $::env(CASE_ANALYSIS_PORTS)]
unset_case_analysis $held
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $held
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES)

# The setup repair sizes a side load down to speed a critical net, which can
# leave that load's own net over the slew limit: an inverter on the time
# base's aging tick, sized from inv_4 to inv_1, drove 865 um at 1.20 ns
# (layout15d). Slews are repaired once more after it.
unset_case_analysis $held
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $held
detailed_placement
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
foreach name $::skew_eco_nets {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 563 "ECO: $changed cells added, resized or moved, [dict size $touched] nets routed again."

# ROUTE AGAIN
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# TIMING ON THE FLOW'S OWN WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
