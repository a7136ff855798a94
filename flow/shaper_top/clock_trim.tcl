# CLOCK TRIMS
# Every group of registers below a tap is brought to the partitions' mean
# register arrival at slow, by chains at the tap and in front of the group's
# root, as the floorplan note plans it ("Arrivals and trims").
source [file join [file dirname [info script]] clock_groups.tcl]

estimate_parasitics -placement
set roots [group_roots]
if { ![llength $roots] } {
  utl::error FLW 594 "No register group found below the clock taps."
}

set gate_chains 0

# PARTITION TRIM
# Trims only add delay, so where a top group comes later than the partitions'
# registers, the two column drivers of the partitions take equal chains.
set target [partition_target]
management_target $roots
set latest [lindex [lsort -real [lmap root $roots {
  expr {[lindex $root 1] == "management" ? 0.0 : [mean_arrival [lindex $root 2]]}
}]] end]
set step [lindex $::env(CLOCK_TRIM_DELAYS) end]
if { $latest - $target > $step / 2 } {
  set cells [chain_cells [expr {$latest - $target + $step / 2}]]
  foreach side {west east} {
    insert_chain clk_trim_ports_$side [list [input_of [$block findInst clk_ports_$side]]] $cells
  }
  estimate_parasitics -placement
  set target [partition_target]
}
utl::info FLW 597 [format "Target %.3f ns, latest top group untrimmed %.3f ns." $target $latest]

# TAP TRIMS
# Each tap takes the least delay that any of its groups needs, less two fine
# steps, since a delay cell into the tap's drivers can be slower than its
# figure. Most of it is in delay cells, whose delay follows the partitions'
# trees across the corners.
set least [dict create]
foreach root $roots {
  lassign $root inst tap sinks
  set need [expr {[group_target $tap $target $sinks] - [mean_arrival $sinks]}]
  if { ![dict exists $least $tap] || $need < [dict get $least $tap] } {
    dict set least $tap $need
  }
}
foreach tap [dict keys $least] {
  set cells [chain_cells [expr {[dict get $least $tap] - 2 * $step}]]
  if { [llength $cells] } {
    set pins {}
    foreach kind {gates registers} {
      set driver [$block findInst clk_tap_${tap}_$kind]
      if { $driver != "NULL" } {
        lappend pins [input_of $driver]
      }
    }
    insert_chain clk_trim_tap_$tap $pins $cells
  }
  utl::info FLW 595 [format "Tap %s: %d cells for the least need of %.3f ns." $tap [llength $cells] [dict get $least $tap]]
}

# GATE TRIMS
# A gate that drives other gates takes, in front of it, the least delay that
# the groups below it need, less two fine steps, level by level from the
# taps. Its enable is then checked against a clock as late as its registers
# allow, rather than against the tap's.
for { set level 0 } { $level < 3 } { incr level } {
  estimate_parasitics -placement
  set gate_least [dict create]
  foreach root $roots {
    lassign $root inst tap sinks
    set gate [lindex [gates_above $inst] $level]
    if { $gate == {} } {
      continue
    }
    set need [expr {[group_target $tap $target $sinks] - [mean_arrival $sinks]}]
    set name [$gate getName]
    if { ![dict exists $gate_least $name] || $need < [lindex [dict get $gate_least $name] 1] } {
      dict set gate_least $name [list $gate $need]
    }
  }
  set count 0
  dict for {name entry} $gate_least {
    lassign $entry gate need
    set cells [chain_cells [expr {$need - 2 * $step}]]
    if { [llength $cells] } {
      insert_chain clk_trim_gate_[incr gate_chains] [list [$gate findITerm CLK]] $cells
      incr count
    }
  }
  utl::info FLW 588 "Gate trims, level [expr {$level + 1}]: $count of [dict size $gate_least] gates that drive gates."
}

# GROUP TRIMS
# Measured again, each group takes the rest, first in the cells of a chain as
# above and then in the last cell to the nearest whole step, twice, since a
# buffer into another buffer of the chain is quicker than into its own load.
set fine [lindex $::env(CLOCK_TRIM_CELLS) end]
set trimmed 0
foreach round {coarse fine fine} {
  estimate_parasitics -placement
  foreach root $roots {
    lassign $root inst tap sinks
    set need [expr {[group_target $tap $target $sinks] - [mean_arrival $sinks]}]
    if { $round == "coarse" } {
      set cells [chain_cells $need]
    } else {
      set cells [lrepeat [expr {max(0, int(round($need / $step)))}] $fine]
    }
    if { [llength $cells] } {
      insert_chain clk_trim_[incr trimmed] [list [root_pin $inst]] $cells
    }
  }
}
detailed_placement
estimate_parasitics -placement

# REPORT
set worst 0.0
foreach root $roots {
  lassign $root inst tap sinks
  set miss [expr {[mean_arrival $sinks] - [group_target $tap $target $sinks]}]
  if { abs($miss) > abs($worst) } {
    set worst $miss
    set worst_root [$inst getName]
  }
}
utl::info FLW 596 [format "%d groups on %d taps, %d chains in front of groups; worst group mean %+.3f ns from the target (%s)." \
  [llength $roots] [dict size $least] $trimmed $worst $worst_root]

source [file join [file dirname [info script]] balance_ports.tcl]
