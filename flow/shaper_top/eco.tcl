# SLEW AND SETUP ECO ON THE ROUTED TOP
# The flow extracts with nominal RC, while sign-off times the slow corner with
# its maximum RC, 12% more capacitance. A few top nets and paths pass in the
# flow and miss there. They are buffered or resized against sign-off's own
# parasitics, and only the nets of new, resized or moved cells are routed again.
# The slews of those new routes are then repaired once more on the flow's own
# extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end

# CELLS AS ROUTED
# Each round notes every cell's master, place and orientation, and routes
# again only the nets of cells that it adds, resizes or moves.
set block [ord::get_db_block]
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

# Takes the wires off the nets of changed cells and of the named nets, and
# returns the number of changed cells and of nets.
proc unroute_changed { before names } {
  set block [ord::get_db_block]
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
  foreach name $names {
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
  list $changed [dict size $touched]
}

proc route_again { round } {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${round}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set before [cell_snapshot]

# The flow's extraction reaches the timer through a SPEF file, which the
# extraction writes and the timer reads for every corner.
proc flow_extraction { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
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
# leave that load's own net over the slew limit. Slews are repaired once more
# after it.
unset_case_analysis $held
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $held
detailed_placement
check_placement

lassign [unroute_changed $before $::skew_eco_nets] changed nets
utl::info FLW 563 "ECO: $changed cells added, resized or moved, $nets nets routed again."
route_again repair

# SLEWS ON THE NEW ROUTES
# A net routed again goes round the wires already in place, and can come out
# longer than the wire that the repairs above judged it on. Its slews are
# repaired once more on the flow's own extraction of the new routes, with the
# flow's margin, which also covers the 12% of capacitance that sign-off's slow
# corner adds.
flow_extraction 6_0_eco_routes
set before [cell_snapshot]
remove_fillers
global_route -start_incremental
unset_case_analysis $held
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $held
detailed_placement
check_placement
lassign [unroute_changed $before {}] changed nets
utl::info FLW 564 "ECO on the new routes: $changed cells added, resized or moved, $nets nets routed again."
if { $changed } {
  route_again slews
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# TIMING ON THE FLOW'S OWN WIRES
flow_extraction 6_0_eco_final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
