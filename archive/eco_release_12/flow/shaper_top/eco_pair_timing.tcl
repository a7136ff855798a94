# TIMING ECO OF THE FUNCTIONAL ECO
# The functional ECO repairs its nets on estimated wires. Here the cells that
# it added are buffered, resized or moved against sign-off's own parasitics of
# its routed result, with every cell and net of release 1.1 held, and only
# the nets of changed cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]

# CELLS OF THE FUNCTIONAL ECO
set added [dict create]
set names [open $::env(ECO_ADDED)]
foreach name [split [string trim [read $names]] "\n"] {
  dict set added $name 1
}
close $names

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# CLOCK RE-TRIM OF THE NEW GATES
# The new gates were trimmed on estimated wires. On sign-off's extraction each
# is brought to the partitions' mean register arrival again, by taking out
# fine stages of its own chain or adding them, to the nearest step. The
# trims of release 1.1 stay as they are.
source [file join [file dirname [info script]] clock_groups.tcl]
set target [partition_target]
set step [lindex $::env(CLOCK_TRIM_DELAYS) end]

# A new chain's head loads a stage of release 1.1's trims and slows that
# stage's own group. Where the stage is a delay cell, the head moves in front
# of it, and the head is a smaller buffer, with half the input load. The
# re-trim below adds what the new gates then lack.
set retrimmed {}
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] || ![regexp {^clk_trim_eco_\d+_1$} [$inst getName]] } {
    continue
  }
  if { [[$inst getMaster] getName] == "sg13g2_buf_8" } {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    $inst setDoNotTouch $kept
  }
  set input [input_of $inst]
  while { 1 } {
    set net [$input getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![regexp {^sg13g2_dlygate} [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[input_of $driver] getNet]
    if { [llength [$upstream getITerms]] > 8 } {
      break
    }
    foreach object [list $inst $net $upstream] {
      set held_state($object) [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    $input disconnect
    $input connect $upstream
    foreach object [list $inst $net $upstream] {
      $object setDoNotTouch $held_state($object)
    }
    $inst setLocation {*}[$driver getLocation]
    lappend retrimmed [$net getName] [$upstream getName]
  }
}
set fine [lindex $::env(CLOCK_TRIM_CELLS) end]
set retrim_added 0
set retrim_removed 0
set worst 0.0
set new_gates {}
foreach inst [$block getInsts] {
  if { [dict exists $added [$inst getName]] && [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
    lappend new_gates $inst
  }
}
# The skew target holds between every register and the partitions' earliest
# one. A new gate whose latest register would come past that limit loses
# further fine stages, as far as its earliest register stays after the
# partitions' earliest.
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "shaper_port" } {
    lappend partition_pins [arrival [$inst findITerm clk]]
  }
}
set report [open $::env(CLOCK_PORT_REPORT)]
scan [gets $report] "registers %d min %f" count earliest_inside
close $report
set skew_limit [expr {[tcl::mathfunc::min {*}$partition_pins] + $earliest_inside + $::env(ECO_SKEW_TARGET) - $::env(ECO_SKEW_GUARD)}]
set partition_earliest [expr {[tcl::mathfunc::min {*}$partition_pins] + $earliest_inside}]
foreach inst $new_gates {
  set pin [$inst findITerm CLK]
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  set arrivals [lmap sink $sinks { arrival $sink }]
  set miss [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
  if { abs($miss) > abs($worst) } {
    set worst $miss
  }
  set count [expr {int(round($miss / $step))}]
  set needed [expr {int(ceil(([tcl::mathfunc::max {*}$arrivals] - $skew_limit) / $::env(ECO_FINE_DELAY)))}]
  set allowed [expr {int(floor(([tcl::mathfunc::min {*}$arrivals] - $partition_earliest) / $::env(ECO_FINE_DELAY)))}]
  if { $needed > $count && $needed <= $allowed } {
    set count $needed
  }
  while { $count > 0 } {
    set net [$pin getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || [llength [$net getITerms]] != 2 || [[$driver getMaster] getName] != $fine
         || ![string match clk_trim_eco_* [$driver getName]] } {
      break
    }
    set upstream [[input_of $driver] getNet]
    foreach object [list $inst $driver $upstream $net] {
      $object setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $upstream setDoNotTouch 1
    lappend retrimmed [$upstream getName]
    incr retrim_removed
    incr count -1
  }
  if { $count < 0 } {
    insert_chain clk_trim_eco_retrim_[incr retrim_added] [list $pin] [lrepeat [expr {-$count}] $fine]
    lappend retrimmed [[[input_of [$block findInst clk_trim_eco_retrim_${retrim_added}_1]] getNet] getName] \
      [[$pin getNet] getName]
  }
}
utl::info FLW 732 [format "Timing ECO: new gates re-trimmed, worst %+.3f ns from the target %.3f ns; %d stages taken out, %d chains added." \
  $worst $target $retrim_removed $retrim_added]

foreach inst [$block getInsts] {
  if { [string match clk_trim_eco_retrim_* [$inst getName]] } {
    dict set added [$inst getName] 1
  }
}

# RELEASE 1.1 GROUPS SLOWED BY THE ECO
# The ECO's new wires run beside the strips' clock nets, and their coupling
# makes some of release 1.1's groups later on sign-off's extraction. A group
# whose latest register comes later than the partitions' earliest register
# plus the skew target, less a guard, loses the fine stage next to its root,
# where the registers' setup and hold slack allow that stage's delay.
proc driver_of_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

set group_trims {}
foreach root [group_roots] {
  lassign $root inst tap sinks
  if { [dict exists $added [$inst getName]] } {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks { arrival $sink }]]
  if { $latest <= $skew_limit } {
    continue
  }
  set pin [expr {[[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) ? [$inst findITerm CLK] : [input_of $inst]}]
  set net [$pin getNet]
  set driver [driver_of_net $net]
  if { $driver == {} || [llength [$net getITerms]] != 2 || [[$driver getMaster] getName] != $fine
       || ![string match clk_trim_* [$driver getName]] || [string match clk_trim_eco_* [$driver getName]] } {
    utl::warn FLW 735 [format "Timing ECO: group of %s at %.3f ns, over the limit %.3f ns, has no fine stage to take out." \
      [$inst getName] $latest $skew_limit]
    continue
  }
  set delay [expr {[arrival [output_of $driver]] - [arrival [input_of $driver]]}]
  set setup_worst 1e9
  set hold_worst 1e9
  foreach sink $sinks {
    set register [$sink getInst]
    foreach iterm [$register getITerms] {
      set name [[$iterm getMTerm] getName]
      if { $name ni {D Q} || [$iterm getNet] == "NULL" } {
        continue
      }
      set sta_pin [get_pins -quiet [$register getName]/$name]
      if { $sta_pin == "" } {
        continue
      }
      if { $name == "D" } {
        set slack [get_property $sta_pin slack_max]
        if { $slack ne "INF" } {
          set setup_worst [expr {min($setup_worst, $slack)}]
        }
      } else {
        set slack [get_property $sta_pin slack_min]
        if { $slack ne "INF" } {
          set hold_worst [expr {min($hold_worst, $slack)}]
        }
      }
    }
  }
  if { $setup_worst - $delay < $::env(ECO_SETUP_GOAL) || $hold_worst - $::env(ECO_HOLD_SHARE) * $delay < $::env(ECO_HOLD_GOAL) } {
    utl::warn FLW 736 [format "Timing ECO: group of %s at %.3f ns keeps its stage %s: setup %.3f, hold %.3f ns." \
      [$inst getName] $latest [$driver getName] $setup_worst $hold_worst]
    continue
  }
  set upstream [[input_of $driver] getNet]
  foreach object [list $inst $driver $upstream $net] {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $upstream
  lappend group_trims [$driver getName] [$inst getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $upstream setDoNotTouch 1
  lappend retrimmed [$upstream getName]
  utl::info FLW 737 [format "Timing ECO: group of %s at %.3f ns, over the limit %.3f ns, is %.3f ns earlier." \
    [$inst getName] $latest $skew_limit $delay]
}
set trims_file [open $::env(REPORTS_DIR)/eco_group_trims.txt w]
puts $trims_file [join $group_trims "\n"]
close $trims_file

# HELD
# Only the nets that break a slew or load limit on these parasitics stay
# open. Buffers that the band has no room for beside their wires would be
# placed far off, so nothing else is repaired for setup.
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
set open_nets [dict create]
foreach line [split $violations "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name pin] } {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
      dict set open_nets [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
}
utl::info FLW 731 "Timing ECO: [dict size $open_nets] nets over a slew or load limit."
set held {}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $added [$inst getName]] } {
    continue
  }
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# REPAIR
# Setup met on these parasitics is left as it is: a setup repair that may
# move the new cells made it worse on the crowded band.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again -skip_last_gasp
detailed_placement
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS OF CHANGED CELLS
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $retrimmed {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 730 "Timing ECO: $changed cells added, resized or moved, [dict size $touched] nets routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
