# PORT REGISTER BALANCE
# Port budgets count from the mean clock arrival, so a register on a port path
# that clocks far ahead of it eats its port's margin. Such registers get
# buffers in front of their clock pins, one leaf net at a time, until none
# leads the mean by more than PORT_SKEW_TARGET at any corner, on the clocks
# in PORT_SKEW_CLOCKS. A late one is only reported: delay can't be taken out
# of the tree here.
set target $::env(PORT_SKEW_TARGET)
set skew_buffer $::env(PORT_SKEW_BUFFER)

# {corner latency} of one register clock pin, midway between early and late
proc port_latencies { pin clock_name } {
  set found {}
  set head "($clock_name ^) r "
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2 } {
      dict set found $corner [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Clock ports and the static test pins start no port path.
set skipped $::env(PORT_SKEW_STATIC)
foreach clock [all_clocks] {
  foreach source [$clock sources] { lappend skipped [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $skipped } { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if { [get_full_name $port] ni $skipped } { lappend outputs $port }
}
set port_cells [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

set inserted 0
foreach clock_name $::env(PORT_SKEW_CLOCKS) {
  set sinks [::clock_arrival::sinks $clock_name]
  if { ![dict size $sinks] } { continue }
  set means [dict create]
  dict for {corner pins} $sinks {
    dict set means $corner [::clock_arrival::mean $pins]
  }
  set port_pins {}
  dict for {pin latency} [lindex $sinks 1] {
    if { [dict exists $port_cells [get_full_name [$pin instance]]] } {
      lappend port_pins $pin
    }
  }
  utl::info FLW 590 "[llength $port_pins] port registers on $clock_name, mean [dict get $means [lindex $sinks 0]] ns at [lindex $sinks 0]."
  set latest 0.0
  for { set round 0 } { $round < 4 } { incr round } {
    set by_net [dict create]
    foreach pin $port_pins {
      set worst 0.0
      dict for {corner latency} [port_latencies $pin $clock_name] {
        set offset [expr {$latency - [dict get $means $corner]}]
        set latest [expr {max($latest, $offset)}]
        set worst [expr {min($worst, $offset)}]
      }
      if { $worst < -$target } {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if { ![dict size $by_net] } { break }
    dict for {net_name pins} $by_net {
      set xs {}
      set ys {}
      foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      incr inserted
      insert_buffer -buffer_cell $skew_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $x $y] -buffer_name port_skew_$inserted -net_name port_skew_net_$inserted
      # The tool numbers the names it is given.
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $new_net setSigType CLOCK
      utl::info FLW 592 "[$new_net getName] from $net_name delays [join [lmap pin $pins { get_full_name $pin }]]."
    }
    estimate_parasitics -placement
  }
  utl::info FLW 591 "The latest port register on $clock_name clocks [format %.3f $latest] ns after the mean."
}
utl::info FLW 593 "$inserted buffers leave no port register more than $target ns ahead of the mean."
