# Arrival of the active edge midway between early and late, as sign-off counts clock latency.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Each entry of arrivals is {pin time}.
proc spread {channel clock group kind arrivals} {
  if {![llength $arrivals]} {
    puts $channel "$clock $group $kind count 0"
    return
  }
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] first low
  lassign [lindex $sorted end] last high
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  puts $channel [format "%s %s %s count %d min %.4f mean %.4f max %.4f skew %.4f earliest %s latest %s" \
    $clock $group $kind [llength $arrivals] $low $mean $high [expr {$high - $low}] $first $last]
}

set tree [open $out/clock_tree.rpt w]
puts $tree "clock_tree mode $mode corner $corner"

# ARRIVALS BY LEVEL
set levels [concat top $copies]
foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
  set times [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set kind registers
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
      set kind srams
    }
    set group top
    foreach copy $copies {
      if {[string match $copy/* $name]} {
        set group $copy
      }
    }
    dict lappend times $group,$kind [list $name [arrival $pin]]
  }

  foreach kind {registers srams} {
    set every {}
    foreach group $levels {
      if {[dict exists $times $group,$kind]} {
        lappend every {*}[dict get $times $group,$kind]
      }
    }
    spread $tree $clock flat $kind $every
  }
  if {[dict exists $times top,registers]} {
    spread $tree $clock top registers [dict get $times top,registers]
    spread $tree $clock top srams [expr {[dict exists $times top,srams] ? [dict get $times top,srams] : {}}]
  }

  # A copy's own insertion delay counts from the first cell that its clock pin drives.
  foreach name $copies {
    if {![dict exists $times $name,registers]} continue
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
      if {[string match $name/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
        lappend entry [list [get_full_name $pin] [arrival $pin]]
      }
    }
    if {![llength $entry]} {
      error "no cell inside $name is driven by its clock pin"
    }
    set start [lindex [lsort -real -index 1 $entry] 0 1]
    spread $tree $clock $name entry $entry
    foreach kind {registers srams} {
      set inside {}
      if {[dict exists $times $name,$kind]} {
        foreach item [dict get $times $name,$kind] {
          lassign $item pin time
          lappend inside [list $pin [expr {$time - $start}]]
        }
      }
      spread $tree $clock $name $kind $inside
    }
  }
}

# SKEW ON TIMED PATHS
foreach {check option} {setup -setup hold -hold} {
  with_output_to_variable text { report_clock_skew $option -digits 4 }
  puts $tree "path_skew $check begin"
  foreach line [split [string trim $text] \n] {
    puts $tree "  $line"
  }
  puts $tree "path_skew $check end"
}

puts $tree end
close $tree
