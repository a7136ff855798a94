# CLOCK GROUPS
# The groups of registers below the clock taps, their arrivals against the
# partitions' registers, and the trim chains in front of their roots, for the
# trims after the tree and in the routed top's ECO.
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

# The rising clock at a pin, midway between early and late, at the slow
# corner. The pin properties take whichever corner the session names first.
proc arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene $::env(CLOCK_TRIM_CORNER) -digits 6 $pin]
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late] } {
    utl::error FLW 599 "No clock arrival at [get_full_name $pin] in the $::env(CLOCK_TRIM_CORNER) corner."
  }
  expr {($early + $late) / 2}
}

# A group's target: the partitions' registers for clk, and the latest group of
# mclk for the management clock, which has no partition to meet. A group of
# SRAM read clocks comes SRAM_READ_CLOCK_ADVANCE earlier, since the read data
# leaves the macro 5.6 ns after its clock at slow.
proc group_target { tap target sinks } {
  if { $tap == "management" } {
    return $::clock_management_target
  }
  set advance [expr {[info exists ::env(SRAM_READ_CLOCK_ADVANCE)] ? $::env(SRAM_READ_CLOCK_ADVANCE) : 0.0}]
  foreach iterm $sinks {
    if { [[[$iterm getInst] getMaster] getType] != "BLOCK" || [[$iterm getMTerm] getName] ni {B_CLK B_BIST_CLK} } {
      return $target
    }
  }
  return [expr {$target - $advance}]
}

proc management_target { roots } {
  set means {}
  foreach root $roots {
    if { [lindex $root 1] == "management" } {
      lappend means [mean_arrival [lindex $root 2]]
    }
  }
  set ::clock_management_target [expr {[llength $means] ? [lindex [lsort -real $means] end] : 0.0}]
}

# TARGET
# The partitions' registers come their view's mean arrival after their clock
# pins, or in the ECO the mean arrival on sign-off's extraction.
if { [info exists ::env(CLOCK_PORT_REPORT)] } {
  set report [open $::env(CLOCK_PORT_REPORT)]
} else {
  set report [open $::env(PORT_VIEWS)/shaper_port_clock.txt]
}
set line [gets $report]
close $report
if { [scan $line "registers %d min %f mean %f max %f" count low inside high] != 4 } {
  utl::error FLW 592 "Unreadable partition clock report: $line"
}
set ::clock_port_inside $inside

proc partition_target {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "shaper_port" } {
      lappend arrivals [arrival [$inst findITerm clk]]
    }
  }
  utl::info FLW 593 [format "Partition clock pins at %s ns, registers %.3f ns inside." \
    [join [lmap time $arrivals { format %.3f $time }] ", "] $::clock_port_inside]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::clock_port_inside}
}

# GROUPS
# A group's root is a driver made for registers, or a gate that drives no
# other gate. Its registers are found through the builder's tree.
proc sinks_below { net } {
  set gate_cell $::env(CLOCK_GATE_CELL)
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
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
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
  set gate_cell $::env(CLOCK_GATE_CELL)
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

# The clock gates above a group root, from the tap down
proc gates_above { inst } {
  set gate_cell $::env(CLOCK_GATE_CELL)
  set gates {}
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
    if { [[$inst getMaster] getName] == $gate_cell } {
      set gates [linsert $gates 0 $inst]
    }
  }
  return $gates
}

proc group_roots {} {
  set gate_cell $::env(CLOCK_GATE_CELL)
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  set block [ord::get_db_block]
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
    set net [odb::dbNet_create $block ${name}_${stage}_net]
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

# The clock input of a group root
proc root_pin { inst } {
  if { [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
    return [$inst findITerm CLK]
  }
  return [input_of $inst]
}
