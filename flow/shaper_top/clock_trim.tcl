# CLOCK TRIMS
# Every group of registers below a tap is brought to the partitions' mean
# register arrival at slow, by chains of buffers at the tap and in front of
# the group's root, as the floorplan note plans it ("Arrivals and trims").
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_cell $::env(CLOCK_GATE_CELL)

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

proc arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# TARGET
# The partitions' registers come their view's mean arrival after their clock
# pins.
set report [open $::env(PORT_VIEWS)/shaper_port_clock.txt]
set line [gets $report]
close $report
if { [scan $line "registers %d min %f mean %f max %f" count low inside high] != 4 } {
  utl::error FLW 592 "Unreadable partition clock report: $line"
}

proc partition_target {} {
  global block inside
  set arrivals {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "shaper_port" } {
      lappend arrivals [arrival [$inst findITerm clk]]
    }
  }
  utl::info FLW 593 [format "Partition clock pins at %s ns, registers %.3f ns inside." \
    [join [lmap time $arrivals { format %.3f $time }] ", "] $inside]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}
}

# GROUPS
# A group's root is a driver made for registers, or a gate that drives no
# other gate. Its registers are found through the builder's tree.
proc sinks_below { net } {
  global gate_cell
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master == $gate_cell } {
      return {}
    }
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set below [sinks_below [[output_of $inst] getNet]]
      if { $below == {} } {
        return {}
      }
      lappend found {*}$below
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The tap above a group root, through the builder's tree, trims and gates
proc tap_of { inst } {
  global gate_cell
  while { ![string match clk_tap_* [$inst getName]] } {
    if { [[$inst getMaster] getName] == $gate_cell } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[input_of $inst] getNet]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == {} } {
      return {}
    }
    set inst [$driver getInst]
  }
  regsub {^clk_tap_(.*)_(gates|registers)$} [$inst getName] {\1} name
  return $name
}

proc group_roots {} {
  global block gate_cell
  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match clk_tap_*_registers $name] || [string match clk_group_* $name] \
        || [[$inst getMaster] getName] == $gate_cell } {
      set output [output_of $inst]
      if { $output == "" || [$output getNet] == "NULL" } {
        continue
      }
      set sinks [sinks_below [$output getNet]]
      set tap [tap_of $inst]
      if { [llength $sinks] && $tap != {} } {
        lappend roots [list $inst $tap $sinks]
      }
    }
  }
  return $roots
}

proc mean_arrival { sinks } {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [arrival $iterm]}]
  }
  expr {$total / [llength $sinks]}
}

# A chain of the given cells goes between the net at the given pins and those pins.
proc insert_chain { name pins cells } {
  global block dbu
  set inst [[lindex $pins 0] getInst]
  lassign [$inst getLocation] x y
  set net [[lindex $pins 0] getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set chain {}
  set stage 0
  foreach cell $cells {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_[incr stage]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [input_of $buffer] connect $net
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [output_of $buffer] connect $net
    lappend chain $buffer $net
  }
  foreach pin $pins {
    set owner [$pin getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $owner setDoNotTouch $kept
  }
  [[input_of [lindex $chain 0]] getNet] setDoNotTouch $held
  foreach object $chain {
    $object setDoNotTouch 1
  }
}

# The cells of a chain for a delay, longest first, each taken as often as it
# fits, so that the chain never exceeds the delay.
proc chain_cells { delay } {
  set cells {}
  foreach cell $::env(CLOCK_TRIM_CELLS) step $::env(CLOCK_TRIM_DELAYS) {
    while { $delay >= $step } {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

estimate_parasitics -placement
set roots [group_roots]
if { ![llength $roots] } {
  utl::error FLW 594 "No register group found below the clock taps."
}

# PARTITION TRIM
# Trims only add delay, so where a top group comes later than the partitions'
# registers, the two column drivers of the partitions take equal chains.
set target [partition_target]
set latest [lindex [lsort -real [lmap root $roots { mean_arrival [lindex $root 2] }]] end]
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
  set need [expr {$target - [mean_arrival $sinks]}]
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
    set need [expr {$target - [mean_arrival $sinks]}]
    if { $round == "coarse" } {
      set cells [chain_cells $need]
    } else {
      set cells [lrepeat [expr {max(0, int(round($need / $step)))}] $fine]
    }
    set pin [expr {[[$inst getMaster] getName] == $gate_cell ? [$inst findITerm CLK] : [input_of $inst]}]
    if { [llength $cells] } {
      insert_chain clk_trim_[incr trimmed] [list $pin] $cells
    }
  }
}
detailed_placement
estimate_parasitics -placement

# REPORT
set worst 0.0
foreach root $roots {
  lassign $root inst tap sinks
  set miss [expr {[mean_arrival $sinks] - $target}]
  if { abs($miss) > abs($worst) } {
    set worst $miss
    set worst_root [$inst getName]
  }
}
utl::info FLW 596 [format "%d groups on %d taps, %d chains in front of groups; worst group mean %+.3f ns from the target (%s)." \
  [llength $roots] [dict size $least] $trimmed $worst $worst_root]

source [file join [file dirname [info script]] balance_ports.tcl]
