# FUNCTIONAL ECO ON THE ROUTED TOP
# The cones that scripts/eco_cones.py found are copied into the routed
# database. Every start cell stays where it is, the new cells are placed
# around it, and only the nets of new or changed pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_groups.tcl]
source $::env(ECO_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_cell sg13g2_sdfrbp_1
set isolation_cell sg13g2_buf_2
set clock_buffer_cell sg13g2_buf_4
set feed_cell sg13g2_buf_8
set feed_delay 0.15

# Names of the netlist with their brackets escaped, as the database keeps
# instance names and names of nets that were no bus.
proc odb_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc find_inst { name } {
  [ord::get_db_block] findInst [odb_name $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if { $net == "NULL" } {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

# A pin moves to another net; nets that the clock trims hold are let go for it.
proc reconnect { iterm net } {
  set owner [$iterm getInst]
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $owner setDoNotTouch $kept
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# A register's output behind hold delay cells is taken in front of them. They
# serve the old loads' hold, and would cost a new path up to 0.9 ns at slow.
# Delay cells inside a buffered net, such as a reset tree, stay in the path.
proc ahead_of_delays { net } {
  global before
  set start $net
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == {} } {
      return $start
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?df} $master] } {
      return $net
    }
    if { ![dict exists $before [$inst getName]] || ![regexp {^sg13g2_dlygate} $master] } {
      return $start
    }
    set upstream {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set upstream [$iterm getNet]
      }
    }
    if { $upstream == {} || [llength [$upstream getITerms]] > 3 } {
      return $start
    }
    set net $upstream
  }
}

# START STATE
set before [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# HOMES
# A group's new cells start at the middle of the group's own cells.
set homes [dict create]
proc home { group } {
  global homes block
  if { [dict exists $homes $group] } {
    return [dict get $homes $group]
  }
  set xs {}
  set ys {}
  set prefix [odb_name $group]
  while { ![llength $xs] } {
    foreach inst [$block getInsts] {
      if { [string first "$prefix." [$inst getName]] == 0 && [$inst isPlaced] } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { ![llength $xs] } {
      if { [string first . $prefix] < 0 } {
        utl::error FLW 700 "No placed cell in group $group or above it."
      }
      regsub {\.[^.]*$} $prefix {} prefix
    }
  }
  set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set homes $group $point
  return $point
}

proc distance { inst point } {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# CELLS
# New flops go in as scan flops, as the flow swapped every flop.
set created {}
set cell_group [dict create]
foreach entry $eco_cells {
  lassign $entry name master group connections
  if { [regexp {^sg13g2_dfrbpq?_[12]$} $master] } {
    set master $scan_cell
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 701 "Cannot create $name ($master)."
  }
  lassign [home $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend created $inst
  dict set cell_group [odb_name $name] $group
}
utl::info FLW 702 "ECO: [llength $created] cells created."

# The net that a cell's output drives, made on first use
set eco_nets 0
proc output_net { name pin } {
  global block eco_nets
  set inst [find_inst $name]
  if { $inst == "NULL" } {
    utl::error FLW 703 "No cell $name."
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "eco_net_[incr eco_nets]"]
    $iterm connect $net
  }
  return $net
}

# A source of the netlist as a net of the database. Of the pins that share a
# net, the one nearest to the given point is taken.
set ties [dict create]
proc source_net { reference point } {
  global block db ties
  set kind [lindex $reference 0]
  switch $kind {
    new {
      return [output_net [lindex $reference 1] [lindex $reference 2]]
    }
    pin {
      set inst [find_inst [lindex $reference 1]]
      if { $inst == "NULL" } {
        utl::error FLW 705 "No cell [lindex $reference 1] in the routed top."
      }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      if { $net == "NULL" } {
        utl::error FLW 706 "[lindex $reference 1]/[lindex $reference 2] is not connected."
      }
      return $net
    }
    sinks {
      lassign $reference kind pins clock
      set best {}
      foreach {name pin} $pins {
        set inst [find_inst $name]
        if { $inst == "NULL" } {
          continue
        }
        # A macro's pin counts as far, since its net may run across the die.
        # A clock is taken where it has the fewest loads, since the taps
        # already drive as many as Liberty allows: in front of a gate's
        # own trim chain.
        set far [expr {[distance $inst $point] + ([[$inst getMaster] isBlock] ? 1e12 : 0)}]
        if { $clock } {
          set far [expr {$far + 1e9 * [llength [[[$inst findITerm $pin] getNet] getITerms]]}]
        }
        if { $best == {} || $far < [lindex $best 0] } {
          set best [list $far $inst $pin]
        }
      }
      if { $best == {} } {
        utl::error FLW 707 "No cell of the routed top shares the net of $pins."
      }
      lassign $best far inst pin
      set net [[$inst findITerm $pin] getNet]
      if { !$clock && $::env(ECO_TAP_AHEAD) } {
        set net [ahead_of_delays $net]
      }
      return $net
    }
    net {
      set net [find_net [lindex $reference 1]]
      if { $net == "NULL" } {
        utl::error FLW 708 "No net [lindex $reference 1] in the routed top."
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if { $bterm == "NULL" } {
        utl::error FLW 709 "No port [lindex $reference 1]."
      }
      return [$bterm getNet]
    }
    const {
      set value [lindex $reference 1]
      set key "$value/$point"
      if { ![dict exists $ties $key] } {
        set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {$value ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $block [$db findMaster $cell] "eco_tie_[dict size $ties]"]
        $tie setLocation {*}$point
        $tie setPlacementStatus PLACED
        lappend ::created $tie
        set net [odb::dbNet_create $block "eco_tie_[dict size $ties]_net"]
        [$tie findITerm $pin] connect $net
        dict set ties $key $net
      }
      return [dict get $ties $key]
    }
  }
  utl::error FLW 710 "Unknown source $reference."
}

# CONNECTIONS
# Shared nets of the routed top are found from each cell's home first, and
# again from its placed location once the copies have settled.
proc connect_inputs { final } {
  global eco_cells block cell_group
  foreach entry $eco_cells {
    lassign $entry name master group connections
    set inst [find_inst $name]
    set point [expr {$final ? [$inst getLocation] : [home $group]}]
    foreach {pin reference} $connections {
      if { $final && [lindex $reference 0] ni {sinks net} } {
        continue
      }
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 711 "No pin $pin on $name."
      }
      set net [source_net $reference $point]
      if { $final } {
        set net [isolated $net $group]
      }
      if { [$iterm getNet] != $net } {
        reconnect $iterm $net
      }
    }
  }
}

# A start net that gains new loads feeds them through a buffer beside its
# driver, so that its own paths, such as the strips' adders behind the
# bypass, keep their timing. Clock and tie nets are left as they are.
set isolations [dict create]
proc isolated { net group } {
  global block db isolations before created
  if { [$net getSigType] in {CLOCK POWER GROUND} || [string match eco_* [$net getName]] } {
    return $net
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == {} || ![dict exists $before [$driver getName]] || [[$driver getMaster] isBlock]
       || [regexp {^sg13g2_tie} [[$driver getMaster] getName]] } {
    return $net
  }
  set key "[$net getName]/$group"
  if { ![dict exists $isolations $key] } {
    set index [dict size $isolations]
    set buffer [odb::dbInst_create $block [$db findMaster $::isolation_cell] "eco_isolation_$index"]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "eco_isolation_${index}_net"]
    [$buffer findITerm X] connect $output
    dict set isolations $key $output
  }
  return [dict get $isolations $key]
}

connect_inputs 0

# TARGETS
# Changed pins of start cells take their new source. What drove them alone
# goes, back to the named cells.
set freed {}
set touched_pins {}
foreach entry $eco_targets {
  lassign $entry name pin reference
  set inst [find_inst $name]
  if { $inst == "NULL" } {
    utl::error FLW 712 "No cell $name in the routed top."
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [source_net $reference [$inst getLocation]]
  reconnect $iterm $net
  if { $old != "NULL" } {
    lappend freed $old
  }
  lappend touched_pins $iterm
}

set removed {}
while { [llength $freed] } {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if { [catch {$net getName}] } {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || [llength [$net getBTerms]] || $driver == {} } {
    continue
  }
  set master [[$driver getMaster] getName]
  if { [[$driver getMaster] isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|dl)} $master] } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend freed {*}$inputs
}
utl::info FLW 713 "ECO: [llength $eco_targets] pins of start cells changed, [llength $removed] cells that drove them alone removed."
set removed_file [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# PLACEMENT
# Each new cell moves to the middle of the cells on its nets, a few times
# over, and is then legalized with every start cell locked.
proc settle { insts rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour != $inst } {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
            # Start cells stand where timing needs them, so they weigh three times.
            if { [dict exists $::before [$neighbour getName]] } {
              lappend xs $x $x
              lappend ys $y $y
            }
          }
        }
      }
      if { [llength $xs] } {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      }
    }
  }
}

# The new logic takes the places of least wire length between the cells
# that it joins, with every other cell held, before it is legalized.
proc place_logic { insts } {
  global block
  set movable [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if { ![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_placement -skip_nesterov_place -skip_io
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The band beside the strips is full of start cells, so the new flops and
# gates are first put, one by one, into the free row gaps nearest to the
# middle of their group's start cells that they connect to.
proc free_gaps {} {
  global block
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set taken [dict create]
  set ys [lsort -integer [dict keys $rows]]
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach y $ys {
      if { $y >= [$box yMin] && $y < [$box yMax] } {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set gaps {}
  foreach y $ys {
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment [dict get $rows $y] {
      lassign $segment low high orient site top
      set at $low
      foreach interval [concat $used [list [list $high $high]]] {
        lassign $interval from to
        set from [expr {min($from, $high)}]
        if { $from - $at >= 4 * $site } {
          lappend gaps [list $y $at $from $orient $site $low]
        }
        set at [expr {max($at, $to)}]
        if { $at >= $high } {
          break
        }
      }
    }
  }
  return $gaps
}

proc place_in_gaps { insts { anchors {} } } {
  global gaps
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set xs {}
    set ys {}
    if { [dict exists $anchors $inst] } {
      lassign [dict get $anchors $inst] ax ay
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour != $inst && [dict exists $::before [$neighbour getName]] } {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if { [llength $xs] } {
        set ax [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set ay [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      } else {
        lassign [$inst getLocation] ax ay
      }
    }
    set best {}
    set index 0
    foreach gap $gaps {
      lassign $gap y low high orient site origin
      if { $high - $low >= $width } {
        set x [expr {min(max($ax, $low), $high - $width)}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if { $x + $width <= $high } {
          set far [expr {abs($x - $ax) + abs($y - $ay)}]
          if { $best == {} || $far < [lindex $best 0] } {
            set best [list $far $index $x]
          }
        }
      }
      incr index
    }
    if { $best == {} } {
      utl::error FLW 720 "No free gap for [$inst getName]."
    }
    lassign $best far index x
    lassign [lindex $gaps $index] y low high orient site origin
    $inst setLocation $x $y
    $inst setOrient $orient
    set gaps [lreplace $gaps $index $index [list $y $low $x $orient $site $origin] \
                [list $y [expr {$x + $width}] $high $orient $site $origin]]
  }
}

set sequential {}
set logic {}
foreach inst $created {
  if { [regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]] } {
    lappend sequential $inst
  } else {
    lappend logic $inst
  }
}
# The flops and gates of a group stand together, in the gaps nearest to the
# middle of the group's changed start cells (the reply register of a strip),
# so that their clock reaches them over short wires.
set target_points [dict create]
foreach entry $eco_targets {
  set inst [find_inst [lindex $entry 0]]
  if { ![[$inst getMaster] isBlock] } {
    regsub {\.[^.]*$} [$inst getName] {} prefix
    dict lappend target_points $prefix [$inst getLocation]
  }
}
set sequential_anchors [dict create]
foreach inst $sequential {
  regsub {\.[^.]*$} [$inst getName] {} prefix
  while { ![dict exists $target_points $prefix] && [string first . $prefix] >= 0 } {
    regsub {\.[^.]*$} $prefix {} prefix
  }
  if { [dict exists $target_points $prefix] } {
    set points [dict get $target_points $prefix]
    dict set sequential_anchors $inst [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
                                            [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  }
}
set gaps [free_gaps]
place_in_gaps $sequential $sequential_anchors
settle $logic 6
place_logic $logic
legalize
connect_inputs 1
legalize
utl::info FLW 721 "ECO: [dict size $isolations] start nets feed new loads through a buffer."

# CLOCK GATE COPIES
# Liberty's fanout limit of 8 binds the clock too, so each new gate gets a
# copy for every further eight of its registers, split by place.
proc split_by_place { insts size } {
  if { [llength $insts] <= $size } {
    return [list $insts]
  }
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -command [list compare_place [expr {$wide ? 0 : 1}]] $insts]
  set count [expr {int(ceil([llength $insts] / double($size)))}]
  set half [expr {int(round([llength $insts] * ($count / 2) / double($count)))}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]
}

proc compare_place { axis a b } {
  expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
}

set gate_copies {}
set gate_anchors [dict create]
foreach inst $created {
  if { [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [$iterm getInst]
    }
  }
  set clusters [split_by_place $sinks 8]
  $gclk setSigType CLOCK
  lappend gate_copies $inst
  for { set index 1 } { $index < [llength $clusters] } { incr index } {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      reconnect [$copy findITerm $pin] [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$inst getName]_copy${index}_net"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach flop [lindex $clusters $index] {
      reconnect [$flop findITerm CLK] $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    lappend created $copy
    lappend gate_copies $copy
  }
}
# A gate drives its flops through one clock buffer, which keeps their clock
# slew within the limit where the flops lie apart. Both stand at the middle
# of the flops.
set gate_buffers {}
foreach gate $gate_copies {
  set xs {}
  set ys {}
  set sinks {}
  set gclk [[$gate findITerm GCLK] getNet]
  foreach iterm [$gclk getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend sinks $iterm
    }
  }
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_cell] "[$gate getName]_buffer"]
  $buffer setLocation {*}$middle
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gclk
  set net [odb::dbNet_create $block "[$gate getName]_buffer_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    reconnect $iterm $net
  }
  lappend created $buffer
  lappend gate_buffers $buffer
  dict set gate_anchors $gate $middle
  dict set gate_anchors $buffer $middle
}
set gaps [free_gaps]
place_in_gaps [concat $gate_copies $gate_buffers] $gate_anchors
legalize
utl::info FLW 714 "ECO: [llength $gate_copies] clock gates for the new registers."

# SCAN
# The new flops of a group join the chain in front of the nearest flop of the
# group whose scan input comes from another flop, in a nearest-neighbour order.
set scan_added 0
set chains_after [dict create]
foreach group [lsort -unique [dict values $cell_group]] {
  set flops {}
  foreach inst $created {
    if { [[$inst getMaster] getName] == $scan_cell && [dict get $cell_group [$inst getName]] == $group } {
      lappend flops $inst
    }
  }
  if { ![llength $flops] } {
    continue
  }
  set point [list [expr {[tcl::mathop::+ {*}[lmap f $flops { lindex [$f getLocation] 0 }]] / [llength $flops]}] \
                  [expr {[tcl::mathop::+ {*}[lmap f $flops { lindex [$f getLocation] 1 }]] / [llength $flops]}]]
  set best {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $scan_cell || [string first "[odb_name $group]." [$inst getName]] != 0
         || [lsearch -exact $flops $inst] >= 0 } {
      continue
    }
    set net [[$inst findITerm SCD] getNet]
    if { $net == "NULL" } {
      continue
    }
    set from {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set from [[$iterm getInst] getMaster]
      }
    }
    if { $from == {} || [$from getName] != $scan_cell } {
      continue
    }
    set far [distance $inst $point]
    if { $best == {} || $far < [lindex $best 0] } {
      set best [list $far $inst]
    }
  }
  if { $best == {} } {
    utl::error FLW 715 "No chain flop in group $group to join."
  }
  set follower [lindex $best 1]
  set order {}
  set at [$follower getLocation]
  set left $flops
  while { [llength $left] } {
    set nearest [lindex [lsort -real -index 0 [lmap f $left { list [distance $f $at] $f }]] 0 1]
    lappend order $nearest
    set at [$nearest getLocation]
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  set order [lreverse $order]
  set input [[$follower findITerm SCD] getNet]
  [$follower findITerm SCD] disconnect
  foreach flop $order {
    [$flop findITerm SCD] connect $input
    set iterm [$flop findITerm Q]
    if { [$iterm getNet] == "NULL" } {
      $iterm connect [odb::dbNet_create $block "eco_net_[incr eco_nets]"]
    }
    set input [$iterm getNet]
  }
  [$follower findITerm SCD] connect $input
  set scan_enable [[$follower findITerm SCE] getNet]
  foreach flop $order {
    [$flop findITerm SCE] connect $scan_enable
  }
  incr scan_added [llength $order]
  dict set chains_after [$follower getName] [llength $order]
}
utl::info FLW 716 "ECO: $scan_added new flops stitched into the scan chains."

# CHAIN REPORT
# The chains keep their ends. Each count grows by the flops put into it,
# found by following the chain from each insertion to its last flop.
set report_in [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $report_in] "\n"] "\n"]
close $report_in
set lasts [dict create]
set index -1
foreach line $lines {
  if { [regexp {^chain (\d+) } $line match index] } {
    continue
  }
  if { [regexp {^\s+last (\S+)$} $line match name] } {
    dict set lasts $name $index
  }
}
set grown [dict create]
dict for {name count} $chains_after {
  set inst [$block findInst $name]
  set steps 0
  while { ![dict exists $lasts [$inst getName]] } {
    set next {}
    set net [[$inst findITerm Q] getNet]
    set queue [list $net]
    set seen [dict create]
    while { [llength $queue] && $next == {} } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SCD" } {
          set next $sink
          break
        }
        if { [regexp {^sg13g2_(buf|dlygate|inv)} [[$sink getMaster] getName]] } {
          lappend queue [[output_of $sink] getNet]
        }
      }
    }
    if { $next == {} || [incr steps] > 20000 } {
      utl::error FLW 717 "Chain from $name does not reach a chain's last flop."
    }
    set inst $next
  }
  dict incr grown [dict get $lasts [$inst getName]] $count
}
set report_out [open $::env(ECO_CHAINS_OUT) w]
foreach line $lines {
  if { [regexp {^chain (\d+) clock (\S+) flops (\d+) (.*)$} $line match index clock flops rest] && [dict exists $grown $index] } {
    set line "chain $index clock $clock flops [expr {$flops + [dict get $grown $index]}] $rest"
  }
  puts $report_out $line
}
close $report_out

# CLOCK TRIMS
# Each new gate is trimmed, like every group root, to the partitions' mean
# register arrival at slow. The trims of the start cells stay as they are.
estimate_parasitics -placement
set target [partition_target]
set step [lindex $::env(CLOCK_TRIM_DELAYS) end]
set fine [lindex $::env(CLOCK_TRIM_CELLS) end]
set trims 0
set families [dict create]
foreach gate $gate_copies {
  regsub {_copy\d+$} [$gate getName] {} family
  dict lappend families $family $gate
}

# The copies of one gate hang from the reference gate's trim chain, at the
# latest stage that still lets them reach the target, through a chain of
# their own that adds the least delay that any of them needs. Every stage
# of such a chain drives one load, so the stage gains only that one.
estimate_parasitics -placement
dict for {family gates} $families {
  set source [[[lindex $gates 0] findITerm CLK] getNet]
  set inside 0.0
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    set inside [expr {$inside + [mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]] - [arrival $pin]}]
  }
  set inside [expr {$inside / [llength $gates]}]
  set chosen {}
  set net $source
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == {} } {
      break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set at [arrival $driver]
    if { $at + $inside <= $target - 2 * $step && ($net == $source || $loads < 8) } {
      set chosen [list $net $at]
      break
    }
    # The walk stops at a tap and never passes a clock gate, whose enable
    # the new gates must stay behind.
    if { [string match clk_tap_* [[$driver getInst] getName]]
         || [[[$driver getInst] getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
      break
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  if { $chosen == {} } {
    utl::error FLW 722 "No stage of the clock above $family comes early enough."
  }
  lassign $chosen net at
  if { $net != $source } {
    foreach gate $gates {
      reconnect [$gate findITerm CLK] $net
    }
  }

  # The chain starts with a strong buffer beside its source, which drives the
  # wire to the copies.
  set cells [concat [list $feed_cell] [chain_cells [expr {$target - $at - $inside - $step - $feed_delay}]]]
  set chain clk_trim_eco_[incr trims]
  insert_chain $chain [lmap gate $gates { $gate findITerm CLK }] $cells
  set feed [$block findInst ${chain}_1]
  $feed setLocation {*}[[[driver_of $net] getInst] getLocation]
  for { set stage 1 } { [set cell [$block findInst ${chain}_$stage]] != "NULL" } { incr stage } {
    lappend created $cell
  }
  estimate_parasitics -placement
  set least {}
  foreach gate $gates {
    set need [expr {$target - [mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]]}]
    if { $least == {} || $need < $least } {
      set least $need
    }
  }
  utl::info FLW 723 [format "%s: %d copies from %s, %d trim cells, least need %+.3f ns." \
    $family [llength $gates] [$net getName] [llength $cells] $least]
}
foreach round {fine fine} {
  estimate_parasitics -placement
  foreach gate $gate_copies {
    set need [expr {$target - [mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]]}]
    set cells [lrepeat [expr {max(0, int(round($need / $step)))}] $fine]
    if { [llength $cells] } {
      insert_chain clk_trim_eco_[incr trims] [list [$gate findITerm CLK]] $cells
      for { set stage 1 } { [set cell [$block findInst clk_trim_eco_${trims}_$stage]] != "NULL" } { incr stage } {
        lappend created $cell
      }
    }
  }
}
legalize
estimate_parasitics -placement
set worst 0.0
foreach gate $gate_copies {
  set miss [expr {[mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]] - $target}]
  if { abs($miss) > abs($worst) } {
    set worst $miss
  }
}
utl::info FLW 718 [format "ECO: %d trim chains for the new gates, worst group mean %+.3f ns from the target %.3f ns." \
  $trims $worst $target]

# REPAIR
# Slews, loads and paths are repaired on the nets that the ECO made or
# changed, by buffers alone. Every start cell and every other net is held.
proc touched_nets {} {
  global block before touched_pins
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach iterm $touched_pins {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  return $touched
}

set open_nets [touched_nets]
set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_placing_again
repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_design -slew_margin 10 -cap_margin 10
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# NETS OF CHANGED CELLS
set touched [touched_nets]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]] } {
    incr changed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 719 "ECO: $changed cells added or changed, [llength $removed] removed, [dict size $touched] nets routed again."

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CELLS ADDED
# The timing ECO that follows may change these cells alone.
set added_file [open $::env(REPORTS_DIR)/eco_added.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && ![string match FILLER_* [$inst getName]] } {
    puts $added_file [$inst getName]
  }
}
close $added_file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
