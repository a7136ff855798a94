# PLACEMENT CHECKS
# The stage fails on any of these, so that a bad netlist, constraint or grid
# stops the flow here and not at sign-off.
set block [ord::get_db_block]
set problems {}

# CONSTRAINTS
# The SDC is read again in this session with every object query watched, so
# that a pattern matching nothing is caught even where the tool only warns.
set ::empty_queries {}
proc note_empty_query { command code result op } {
  if { $code == 0 && [llength $result] == 0 && [lsearch -exact $command -quiet] < 0 } {
    lappend ::empty_queries $command
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace add execution $query leave note_empty_query
}
sta::redirect_string_begin
read_sdc $::env(DESIGN_SDC)
sta::redirect_string_end
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace remove execution $query leave note_empty_query
}
foreach command $::empty_queries {
  lappend problems "constraint matches nothing: $command"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if { $report != "" } {
  set lines [split $report \n]
  lappend problems "timing setup: [join [lrange $lines 0 9] {; }][expr {[llength $lines] > 10 ? { ...} : {}}]"
}

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, apart.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$inst isFixed] } {
    lappend problems "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    lappend problems "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin is on VDD or VSS, and both nets have wires of the grid.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 5 } {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $open_supplies > 5 } {
  lappend problems "$open_supplies supply pins are unconnected in all"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getSWires]] == 0 } {
    lappend problems "supply net $name has no grid"
  }
}

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "CHECK FAILED: $problem"
  }
  utl::error FLW 530 "[llength $problems] placement checks failed."
}
utl::info FLW 531 "Placement checks passed."
