# SCAN CHAIN STITCHING
# Chains are ordered by the first global placement. SCAN_CHAINS lists one
# {index clock scan_in sink ?after?} entry a chain, where the sink is a port
# or an instance pin (inst/pin) that the chain must end on. With after, an
# instance pin, the chain enters at scan_in as the netlist already links it,
# and the flops follow after that pin instead.
set block [ord::get_db_block]

proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      switch -regexp -- [[$inst getMaster] getName] {
        {^sg13g2_slgcp_} { set next [[$inst findITerm CLK] getNet] }
        {^sg13g2_(buf|inv)_} { set next [[$inst findITerm A] getNet] }
      }
    }
    set net $next
  }
  return ""
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Cuts a list of units into count pieces of nearly equal flop totals.
proc split_units { units count } {
  set total 0
  foreach unit $units { incr total [llength [dict get $unit flops]] }
  set pieces {}
  set piece {}
  set taken 0
  set index 1
  foreach unit $units {
    lappend piece $unit
    incr taken [llength [dict get $unit flops]]
    if { $index < $count && $taken >= $index * $total / double($count) } {
      lappend pieces $piece
      set piece {}
      incr index
    }
  }
  lappend pieces $piece
  while { [llength $pieces] < $count } { lappend pieces {} }
  return $pieces
}

# Serpentine over bands about one flop spacing high, north to south or back.
proc snake { units direction } {
  if { [llength $units] == 0 } { return {} }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [dict get $unit x]
    lappend ys [dict get $unit y]
  }
  set x_span [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set band [expr {max(1.0, sqrt($x_span * max(1.0, $y_max - $y_min) / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    if { $direction == "down" } {
      set row [expr {int(($y_max - [dict get $unit y]) / $band)}]
    } else {
      set row [expr {int(([dict get $unit y] - $y_min) / $band)}]
    }
    set x [dict get $unit x]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Each chain takes a column, runs south along its west half and back north
# along its east half, so both ends lie near the north edge.
proc order_columns { units count } {
  set chains {}
  foreach column [split_units [lsort -real -index 3 $units] $count] {
    set half [expr {[llength $column] / 2}]
    lappend chains [concat [snake [lrange $column 0 $half-1] down] [snake [lrange $column $half end] up]]
  }
  return $chains
}

# Around the die centre, for a top whose flops lie in strips around the blocks.
proc order_ring { units count } {
  set box [[ord::get_db_block] getDieArea]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set keyed {}
  foreach unit $units {
    set angle [expr {atan2([dict get $unit y] - $y0, [dict get $unit x] - $x0)}]
    lappend keyed [list $angle $unit]
  }
  set ring {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend ring [lindex $item 1]
  }
  return [split_units $ring $count]
}

# A flop whose reset pin is tied off holds X after reset, which would reach
# the chain's scan output in functional mode.
proc has_reset { flop } {
  set net [[$flop findITerm RESET_B] getNet]
  if { $net == "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc q_net { flop } {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes buffers and ties left driving nothing once a port is taken off their net.
proc prune_net { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { incr loads }
    }
    if { $loads > 0 } { return }
    set next "NULL"
    if { $driver != "NULL" } {
      if { ![regexp {^sg13g2_(buf_|tiehi|tielo)} [[$driver getMaster] getName]] } { return }
      set input [$driver findITerm A]
      if { $input != "NULL" } { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    if { $next != "NULL" } {
      set others 0
      foreach iterm [$next getITerms] {
        if { ![$iterm isOutputSignal] } { incr others }
      }
      if { $others > 0 } { return }
    }
    set net $next
  }
}

# FLOPS BY CLOCK
set flops_by_clock [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_sdfrbp_1" } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { $clock == "" } {
    utl::error FLW 520 "No clock port found behind [$inst getName]."
  }
  dict lappend flops_by_clock $clock $inst
  if { [regexp {\.stage1\$} [$inst getName]] } {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage always shifts straight into its second stage,
# so no chain ends on it and its output feeds nothing else.
set second_of [dict create]
foreach first $first_stages {
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "D" && [[$inst getMaster] getName] == "sg13g2_sdfrbp_1" } {
      set second $inst
    }
  }
  if { $second == "" } {
    utl::error FLW 521 "No second stage found after [$first getName]."
  }
  dict set second_of [$first getName] $second
}

set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chains_by_clock [dict create]
foreach spec $::env(SCAN_CHAINS) {
  dict lappend chains_by_clock [lindex $spec 1] $spec
}

dict for {clock specs} $chains_by_clock {
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 522 "No flops on clock $clock for chains [join $specs]."
  }
  set skip [dict create]
  dict for {first second} $second_of {
    dict set skip [$second getName] 1
  }
  set units {}
  foreach flop [dict get $flops_by_clock $clock] {
    if { [dict exists $skip [$flop getName]] } {
      continue
    }
    set members [list $flop]
    if { [dict exists $second_of [$flop getName]] } {
      lappend members [dict get $second_of [$flop getName]]
    }
    lassign [center [lindex $members end]] x y
    lappend units [dict create flops $members x $x y $y]
  }
  if { $::env(SCAN_ORDER) == "ring" } {
    set orders [order_ring $units [llength $specs]]
  } else {
    set orders [order_columns $units [llength $specs]]
  }

  foreach spec $specs order $orders {
    lassign $spec index clock_name scan_in sink after
    if { [llength $order] == 0 } {
      utl::error FLW 523 "Chain $index has no flops."
    }
    # A flop whose output already drives a port can't also drive the chain's
    # end. Where SCAN_END_ON_RESET is set, the last flop must also have a reset.
    set end_on_reset [expr {[info exists ::env(SCAN_END_ON_RESET)] && $::env(SCAN_END_ON_RESET)}]
    for { set turns 0 } { $turns < [llength $order] } { incr turns } {
      set last [lindex [dict get [lindex $order end] flops] end]
      if { [llength [[q_net $last] getBTerms]] == 0 && (!$end_on_reset || [has_reset $last]) } {
        break
      }
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if { $turns == [llength $order] } {
      utl::error FLW 527 "Chain $index has no flop that may end it."
    }
    set flops {}
    foreach unit $order {
      lappend flops {*}[dict get $unit flops]
    }

    if { $after == "" } {
      set input_net [[$block findBTerm $scan_in] getNet]
    } else {
      set slash [string last / $after]
      set after_inst [$block findInst [string range $after 0 $slash-1]]
      if { $after_inst == "NULL" } {
        utl::error FLW 526 "Chain $index start $after not found."
      }
      set input_net [[$after_inst findITerm [string range $after $slash+1 end]] getNet]
    }
    [[lindex $flops 0] findITerm SCD] connect $input_net
    for { set i 1 } { $i < [llength $flops] } { incr i } {
      [[lindex $flops $i] findITerm SCD] connect [q_net [lindex $flops $i-1]]
    }
    set last_net [q_net [lindex $flops end]]

    set sink_port [$block findBTerm $sink]
    if { $sink_port != "NULL" } {
      set old_net [$sink_port getNet]
      set old_name [$old_net getName]
      $sink_port disconnect
      $sink_port connect $last_net
      prune_net $old_net
      # A net that keeps its loads must not keep the port's name too.
      set left [$block findNet $old_name]
      if { $left != "NULL" && [llength [$left getBTerms]] == 0 && $old_name == $sink } {
        $left rename "chain_${index}_source"
      }
    } else {
      set slash [string last / $sink]
      set sink_inst [$block findInst [string range $sink 0 $slash-1]]
      if { $sink_inst == "NULL" } {
        utl::error FLW 524 "Chain $index sink $sink not found."
      }
      set sink_pin [$sink_inst findITerm [string range $sink $slash+1 end]]
      $sink_pin disconnect
      $sink_pin connect $last_net
    }
    # A chain through the partitions is reported by its port and the partition pin it joins.
    set joined [expr {$after == "" ? $sink : $after}]
    puts $chain_report "chain $index clock $clock_name flops [llength $flops] from $scan_in to $joined"
    puts $chain_report "  first [[lindex $flops 0] getName]"
    puts $chain_report "  last [[lindex $flops end] getName]"
    utl::info FLW 525 "Chain $index: [llength $flops] flops, [expr {$after == "" ? $scan_in : $after}] to $sink."
  }
}
close $chain_report
