# CLOCK RE-TRIM
# Routing moves the groups that the trims aligned on estimated wires. On
# sign-off's extraction each group is measured again against the partitions'
# registers, and buffer stages are added in front of its root or taken out of
# its trim chain, to the nearest step. Called between global_route
# -start_incremental and -end_incremental; the names of the nets it changes
# are left in ::skew_eco_nets for routing.
source [file join [file dirname [info script]] clock_groups.tcl]
set ::skew_eco_nets {}
set roots [group_roots]
set target [partition_target]
management_target $roots
set step [lindex $::env(CLOCK_TRIM_DELAYS) end]
set fine [lindex $::env(CLOCK_TRIM_CELLS) end]

# The last buffer of a group's trim chain, if it drives the root alone
proc last_stage { inst } {
  set fine [lindex $::env(CLOCK_TRIM_CELLS) end]
  set net [[root_pin $inst] getNet]
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $loads == 1 && $driver != {} && [[$driver getMaster] getName] == $fine
      && [string match clk_trim_* [$driver getName]] } {
    return $driver
  }
  return {}
}

set added 0
set removed 0
set worst 0.0
foreach root $roots {
  lassign $root inst tap sinks
  set miss [expr {[mean_arrival $sinks] - [group_target $tap $target $sinks]}]
  if { abs($miss) > abs($worst) } {
    set worst $miss
  }
  set count [expr {int(round($miss / $step))}]
  if { $count < 0 } {
    insert_chain clk_retrim_[incr added] [list [root_pin $inst]] [lrepeat [expr {-$count}] $fine]
    lappend ::skew_eco_nets [[[root_pin $inst] getNet] getName] \
      [[[input_of [$block findInst clk_retrim_${added}_1]] getNet] getName]
  }
  while { $count > 0 } {
    set stage [last_stage $inst]
    if { $stage == {} } {
      break
    }
    set pin [root_pin $inst]
    set upstream [[input_of $stage] getNet]
    set downstream [$pin getNet]
    foreach object [list $inst $stage $upstream $downstream] {
      $object setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $upstream
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $downstream
    $upstream setDoNotTouch 1
    lappend ::skew_eco_nets [$upstream getName]
    incr removed
    incr count -1
  }
}
utl::info FLW 598 [format "Clock re-trim: %d groups, worst %+.3f ns from the target %.3f ns; %d chains added, %d stages taken out." \
  [llength $roots] $worst $target $added $removed]
