# CLOCK TAIL ECO
# The tree builder pads gated branches with chains of inverters and buffers.
# Where such a branch runs along a crowded channel, sign-off's parasitics make
# it later than the builder planned, and its registers form the late tail of
# the top's arrivals. Stages of the chain that serve only late registers are
# taken out, two inverters or one buffer at a time, until the branch comes back
# to the rest of the tree. Called between global_route -start_incremental and
# -end_incremental; the nets it joins are left in ::skew_eco_nets for routing.
set block [ord::get_db_block]
set ::skew_eco_nets {}
set clock [get_clocks $::env(SKEW_ECO_CLOCK)]

proc late_arrival { pin } {
  get_property $pin arrival_max_rise
}

# ARRIVALS
set arrivals {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match RM_* $ref] || [string match shaper_port* $ref] } {
    continue
  }
  lappend arrivals [late_arrival $pin]
}
set sorted [lsort -real $arrivals]
set count [llength $sorted]
if { $count < 100 } {
  utl::error FLW 600 "Clock tail ECO: only $count register clock pins on $::env(SKEW_ECO_CLOCK)."
}
set bulk [lindex $sorted [expr {int($count * $::env(SKEW_ECO_BULK))}]]
set floor [lindex $sorted [expr {int($count * $::env(SKEW_ECO_FLOOR))}]]
set target [expr {$bulk + $::env(SKEW_ECO_ROOM)}]
utl::info FLW 601 [format "Clock tail ECO: %d registers, %.3f to %.3f ns, bulk %.3f to %.3f ns, target %.3f ns." \
  $count [lindex $sorted 0] [lindex $sorted end] $floor $bulk $target]

# LOADS BEHIND A NET
# The earliest and latest register arrival behind a clock net, through buffers,
# inverters and gates, kept for each net once found.
set ::span_cache [dict create]
proc clock_output { inst } {
  foreach other [$inst getITerms] {
    if { [$other getIoType] == "OUTPUT" && [$other getNet] != "NULL" && [[$other getNet] getSigType] == "CLOCK" } {
      return [$other getNet]
    }
  }
  return {}
}

proc span_behind { net } {
  set name [$net getName]
  if { [dict exists $::span_cache $name] } {
    return [dict get $::span_cache $name]
  }
  set low 1e9
  set high -1e9
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } { continue }
    set inst [$iterm getInst]
    if { [string match RM_* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } { continue }
    set output [clock_output $inst]
    if { $output != {} } {
      lassign [span_behind $output] below above behind
    } else {
      set below [late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      set above $below
      set behind 1
    }
    set low [expr {min($low, $below)}]
    set high [expr {max($high, $above)}]
    incr count $behind
  }
  dict set ::span_cache $name [list $low $high $count]
  return [list $low $high $count]
}

proc single_load { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } { incr loads }
  }
  return [expr {$loads == 1}]
}

# The stage that a single-load net drives, if it is a buffer or an inverter.
proc stage_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set output [clock_output $inst]
      if { $output != {} } {
        return [list $inst [string match sg13g2_inv_* $master] $output]
      }
    }
  }
  return {}
}

proc first_load_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      return [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return 0.0
}

# The removable steps of the chain below a net: one buffer, or two inverters,
# each with the time that it takes.
proc chain_below { net } {
  set steps {}
  set current $net
  while { [llength $steps] < 20 && [single_load $current] } {
    set first [stage_of $current]
    if { ![llength $first] } { break }
    lassign $first inst inverting output
    set gone [list $inst]
    if { $inverting } {
      if { ![single_load $output] } { break }
      set second [stage_of $output]
      if { ![llength $second] || ![lindex $second 1] } { break }
      lappend gone [lindex $second 0]
      set output [lindex $second 2]
    }
    set delay [expr {[first_load_arrival $output] - [first_load_arrival $current]}]
    lappend steps [list $gone $output $delay]
    set current $output
  }
  return $steps
}

proc mark_done { net } {
  if { [dict exists $::done [$net getName]] } { return }
  dict set ::done [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } { continue }
    set output [clock_output [$iterm getInst]]
    if { $output != {} } { mark_done $output }
  }
}

# BRANCHES TO PULL IN
# A clock net qualifies when registers behind it are late and none of them
# would come earlier than the bulk. Nets with the most registers behind them
# go first, and their branches are then left alone.
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || ![single_load $net] || ![llength [stage_of $net]] } { continue }
  lassign [span_behind $net] low high behind
  if { $behind > 0 && $high > $target && $low > $floor } {
    lappend candidates [list [$net getName] $low $high $behind]
  }
}
set ::done [dict create]
set removed 0
foreach entry [lsort -integer -decreasing -index 3 $candidates] {
  lassign $entry name low high
  set net [$block findNet $name]
  if { $net == "NULL" || [dict exists $::done $name] } { continue }
  set need [expr {min($high - $target, $low - $floor)}]
  set take {}
  set saved 0.0
  foreach step [chain_below $net] {
    lassign $step gone output delay
    if { $saved + $delay > $need + 0.02 } { break }
    lappend take $step
    set saved [expr {$saved + $delay}]
  }
  mark_done $net
  if { ![llength $take] } { continue }

  # The loads of the last step taken move to this net, and the steps go.
  set last [lindex $take end 1]
  foreach iterm [$last getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach step $take {
    foreach inst [lindex $step 0] {
      set nets {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [$iterm getNet] != $net && ![[$iterm getNet] isSpecial] } {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach other $nets {
        if { [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0 } {
          odb::dbNet_destroy $other
        }
      }
    }
  }
  lappend ::skew_eco_nets $net
  utl::info FLW 603 [format "%s: %d steps out, %.3f ns of %.3f ns (registers %.3f to %.3f ns)." \
    $name [llength $take] $saved $need $low $high]
}
utl::info FLW 602 "Clock tail ECO: $removed chain cells taken out on [llength $::skew_eco_nets] clock nets."
