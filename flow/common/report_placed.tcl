# PLACED DESIGN REPORT
# Run with the slow corner alone loaded, so every figure below is the slow one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# DENSITY
# Cell area in 50 um bins of the rows, to find spots that will not route.
set bin [expr {50 * $dbu}]
set bins [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for { set x [expr {[$box xMin] / $bin}] } { $x <= ([$box xMax] - 1) / $bin } { incr x } {
    set overlap [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
    dict incr bins "$x [expr {([$box yMin] + [$box yMax]) / 2 / $bin}] free" [expr {$overlap * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins "[expr {$x / $bin}] [expr {$y / $bin}] used" [expr {[$master getWidth] * [$master getHeight]}]
}
set densities {}
dict for {key free} $bins {
  lassign $key x y kind
  if { $kind == "free" && $free > $bin * $bin / 4 } {
    set used [expr {[dict exists $bins "$x $y used"] ? [dict get $bins "$x $y used"] : 0}]
    lappend densities [expr {100.0 * $used / $free}]
  }
}
set densities [lsort -real $densities]
set density_max [lindex $densities end]
set density_p95 [lindex $densities [expr {int(0.95 * ([llength $densities] - 1))}]]

# TIMING
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set slacks [sta::redirect_string_end]

set report [open $::env(REPORTS_DIR)/3_placed_summary.txt w]
puts $report "design $::env(DESIGN_NAME) corner $::env(CORNERS)"
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" $utilization]
puts $report [format "bin_density_p95_pct %.0f" $density_p95]
puts $report [format "bin_density_max_pct %.0f" $density_max]
puts $report [string trim $slacks]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_placed_summary.txt]

report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_placed_paths.txt
report_checks -path_delay max -fields {capacitance slew fanout} >> $::env(REPORTS_DIR)/3_placed_paths.txt
