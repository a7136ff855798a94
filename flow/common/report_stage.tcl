# STAGE REPORT
# One corner a session, so that every figure is that corner's. The database is
# the tree's (estimated wires) or the final one (its extracted SPEF).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if { [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]] } {
      incr buffers
    }
  }
}

# TIMING
set report [open $::env(REPORTS_DIR)/${stage}_$::env(CORNERS)_summary.txt w]
puts $report "design $::env(DESIGN_NAME) stage $stage corner $::env(CORNERS)"
puts $report [format "outline_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report "cells $cells"
puts $report "buffers_and_inverters $buffers"
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach {side name} {max setup min hold} {
  puts $report [format "%s_wns_ns %.3f" $name [worst_slack -$side]]
  puts $report [format "%s_tns_ns %.3f" $name [total_negative_slack -$side]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_$::env(CORNERS)_summary.txt]

set paths $::env(REPORTS_DIR)/${stage}_$::env(CORNERS)_paths.txt
report_clock_skew > $paths
report_checks -path_delay max -group_path_count 10 -format end >> $paths
report_checks -path_delay max -fields {capacitance slew fanout} >> $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay min -fields {capacitance slew fanout} >> $paths
