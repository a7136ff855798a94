# CLOCK ARRIVALS
# A level above aligns its own registers to this block's mean register
# arrival, counted from the clock pin as the views count it. The timing of the
# block is loaded, and the report goes to CLOCK_REPORT.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if { ![[$inst getMaster] isBlock] } {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
}
if { ![llength $arrivals] } {
  utl::error FLW 560 "No register clock pin to report."
}
set arrivals [lsort -real $arrivals]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "registers %d min %.4f mean %.4f max %.4f" [llength $arrivals] [lindex $arrivals 0] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
close $report
