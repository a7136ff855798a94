# CLOCK SLEW
# Every pin on a clock path against the SDC's clock slew limit
# (set_max_transition -clock_path), as this session applies it. The limits are
# read back from the session's own constraints, written to effective.sdc above.
# Sourced by flat_timing.tcl, which sets out, mode and corner.
set limits [dict create]
set constraints [open $out/effective.sdc]
foreach line [split [read $constraints] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\}\]]+)\}?\]} $line match limit clocks]} {
    foreach clock $clocks {
      dict set limits $clock $limit
    }
  }
}
close $constraints

set report [open $out/clock_slew.rpt w]
puts $report "clock_slew mode $mode corner $corner"
foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
  if {[dict exists $limits $clock]} {
    puts $report [format "limit %s %.4f" $clock [dict get $limits $clock]]
  } else {
    puts $report "limit $clock none"
  }
}

set measured 0
set over {}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set bound {}
  foreach clock $clocks {
    set name [get_name $clock]
    if {[dict exists $limits $name] && ($bound eq {} || [dict get $limits $name] < $bound)} {
      set bound [dict get $limits $name]
    }
  }
  if {$bound eq {}} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr measured
  set entry [list [get_full_name $pin] $slew $bound]
  if {$worst eq {} || $slew - $bound > [lindex $worst 1] - [lindex $worst 2]} {
    set worst $entry
  }
  if {$slew > $bound} {
    lappend over $entry
  }
}
puts $report "pins $measured"
if {$worst ne {}} {
  puts $report [format "worst %s %.4f %.4f" {*}$worst]
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $report [format "over %s %.4f %.4f" {*}$entry]
}
puts $report end
close $report
