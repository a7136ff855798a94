# CLOCK TRIMS
# Every group of registers below a tap is brought to the partitions' mean
# register arrival at slow, by chains at the tap and in front of the group's
# root, as the floorplan note plans it ("Arrivals and trims").
source [file join [file dirname [info script]] clock_groups.tcl]

# CLOCK SLEWS
# The tree builder leaves clock nets close to the SDC's clock slew limit at
# slow, and routing and sign-off's maximum RC add up to a fifth to a slew on
# placement estimates. Every clock net is therefore held on placement
# estimates to that limit less the flow's SLEW_MARGIN, before the trims and
# again after them, since a delay cell's slow edge into a clock gate slows the
# gate's output. A buffer or inverter of the tree over that target takes the
# next size of its kind. A clock gate over it, sg13g2_slgcp_1 (the kit's only
# size), drives its tree through a CLOCK_GATE_BUFFER beside it instead: the
# builder may root a gate's tree in an inv_8, whose 21 fF input holds the
# gate's output edge over the limit. Rounds repeat while a larger cell loads
# its own driver over the target. Cells that are kept as placed and sized (the
# structure and the trim chains) are only counted.
proc clock_slew_limit {} {
  set file [open $::env(DESIGN_SDC)]
  set text [read $file]
  close $file
  if { ![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text match limit] } {
    utl::error FLW 600 "No clock slew limit (set_max_transition -clock_path) in $::env(DESIGN_SDC)."
  }
  return $limit
}
set clock_slew_target [expr {[clock_slew_limit] * (1 - $::env(SLEW_MARGIN) / 100.0)}]

# Drivers of clock nets whose worst pin lies over the target: {inst slew pin}
proc clock_slews_over { target } {
  set gate_cell $::env(CLOCK_GATE_CELL)
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master != $gate_cell && ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $master] } {
      continue
    }
    set output [output_of $inst]
    if { $output == "" || [$output getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if { ![llength [get_property $pin clocks]] } {
      continue
    }
    set worst [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $load]
      }
    }
    if { $worst > $target } {
      lappend found [list $inst $worst $worst_pin]
    }
  }
  return $found
}

proc next_size { master } {
  if { ![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master match stem size] || $size >= 16 } {
    return {}
  }
  return [[ord::get_db] findMaster $stem[expr {$size * 2}]]
}

proc repair_clock_slews { label target } {
  set block [ord::get_db_block]
  set gate_cell $::env(CLOCK_GATE_CELL)
  set upsized 0
  set buffered 0
  for { set round 1 } { $round <= 6 } { incr round } {
    estimate_parasitics -placement
    set over [clock_slews_over $target]
    set changed 0
    foreach entry $over {
      lassign $entry inst slew
      set master [[$inst getMaster] getName]
      if { $master == $gate_cell } {
        set loads {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
        set name clk_gate_buffer_[incr ::clock_gate_buffers]
        insert_chain $name $loads [list $::env(CLOCK_GATE_BUFFER)]
        [$block findInst ${name}_1] setLocation {*}[$inst getLocation]
        utl::info FLW 601 [format "%s: output slew %.3f ns; %s drives its tree." [$inst getName] $slew ${name}_1]
        incr buffered
        incr changed
      } elseif { ![$inst isDoNotTouch] && [next_size $master] != {} } {
        $inst swapMaster [next_size $master]
        incr upsized
        incr changed
      }
    }
    if { !$changed } {
      break
    }
  }
  estimate_parasitics -placement
  set over [clock_slews_over $target]
  set worst 0.0
  set worst_pin {}
  foreach entry $over {
    if { [lindex $entry 1] > $worst } {
      lassign $entry inst worst worst_pin
    }
  }
  set text [format "Clock slews %s: %d cells upsized, %d gate buffers; %d drivers over %.3f ns" \
    $label $upsized $buffered [llength $over] $target]
  if { [llength $over] } {
    append text [format ", worst %.3f ns at %s" $worst $worst_pin]
  }
  utl::info FLW 602 "$text."
  expr {$upsized + $buffered}
}

set ::clock_gate_buffers 0
repair_clock_slews "before the trims" $clock_slew_target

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
repair_clock_slews "after the trims" $clock_slew_target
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
