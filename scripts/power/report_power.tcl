foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)

# Routed databases are read with the flow's extracted wires and their clock tree.
set spef [file rootname $::env(POWER_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# ACTIVITY
set annotated 0
set missing 0
set in [open $::env(POWER_ACTIVITY)]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name density duty
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    incr missing
    continue
  }
  if {[get_property $pin direction] eq "input" && [get_property $pin is_port]} {
    set_power_activity -input_ports $pin -density $density -duty $duty
  } else {
    set_power_activity -pins $pin -density $density -duty $duty
  }
  incr annotated
}
close $in
puts "annotated $annotated pins, $missing names not found"

# REPORTS
report_power
report_power -highest_power_instances 25

# The timer's groups come as internal, switching, leakage and total each, after the design's total.
set powers [sta::design_power [sta::cmd_scene]]
set out [open $::env(POWER_RESULT) w]
puts $out "{\"total\": [lindex $powers 3], \"annotated\": $annotated, \"unmatched\": $missing,"
set groups {}
foreach group {sequential combinational clock macro pad} index {7 11 15 19 23} {
  lappend groups "\"$group\": [lindex $powers $index]"
}
puts $out " \"groups\": {[join $groups {, }]},"

# The nets from the clock ports have no driving cell, so their switching is not in the total.
puts $out " \"clock_nets\": \["
set first 1
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set cap [sta::Net_capacitance [get_nets -of_objects $source] [sta::cmd_scene] max]
    if {!$first} {
      puts $out ","
    }
    set first 0
    puts -nonewline $out "  {\"port\": \"[get_full_name $source]\", \"cap\": $cap, \"period\": [get_property $clock period]}"
  }
}
puts $out "\n \],"
puts $out " \"macros\": \["
set first 1
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_macro] && ![string match RM_* [get_property $inst ref_name]]} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {!$first} {
    puts $out ","
  }
  set first 0
  puts -nonewline $out "  {\"name\": \"[get_full_name $inst]\", \"master\": \"[get_property $inst ref_name]\", \"total\": [lindex $power 3]}"
}
puts $out "\n \]}"
close $out

# INSTANCES
set out [open [file rootname $::env(POWER_RESULT)].instances w]
foreach inst [get_cells -hierarchical *] {
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 3]"
}
close $out
