# SPARE CELLS
# Each run of a group of SPARE_GROUPS gets the mix of SPARE_CELLS on the free
# sites nearest the median place of its registers. The chains were stitched before
# global placement and no spare joins one. Detailed placement legalizes the
# spares with the rest.
set block [ord::get_db_block]

# The hook is sourced inside a procedure, so the procedures below keep their
# shared state in a namespace.
namespace eval spare {
  variable rows {}
  variable lines [dict create]
  variable taken [dict create]
  variable free [dict create]
}

proc spare::um { value } {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Patterns match register names: instance names without escapes, without the
# synthesis suffix after '$' and without a trailing bit index. Only '*' is a
# wildcard, so brackets in a pattern stand for themselves.
proc spare::register_name { name } {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc spare::pattern_regexp { pattern } {
  set expression ""
  foreach piece [split $pattern *] {
    lappend expression [regsub -all {[][\\^$.|?+(){}]} $piece {\\&}]
  }
  return "^[join $expression .*]\$"
}

# The median keeps a group among most of its registers where a few lie far
# off, such as output stage bits placed at the partitions' pins.
proc spare::median { values } {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if { [llength $sorted] % 2 } {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

# SETTINGS
set mix {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" || ![string is integer -strict $count] || $count < 1 } {
    utl::error FLW 540 "Bad SPARE_CELLS entry $entry."
  }
  lappend mix $master $count
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set clock_net [$block findNet clk]
if { $clock_net == "NULL" } {
  utl::error FLW 541 "No clk net for the spare flops."
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 542 "Spare cells exist already ([$inst getName])."
  }
}

# ANCHORS
# Global placement leaves some registers over a partition, and detailed
# placement later puts them into a channel up to 820 um away (trial t5), so the
# anchors and free sites are taken from a legalized placement.
detailed_placement
set groups {}
foreach group $::env(SPARE_GROUPS) {
  set name [lindex $group 0]
  set expressions [lmap pattern [lrange $group 1 end] { spare::pattern_regexp $pattern }]
  if { [llength $expressions] == 0 } {
    utl::error FLW 543 "Spare group $name has no patterns."
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      continue
    }
    set register [spare::register_name [$inst getName]]
    foreach expression $expressions {
      if { [regexp $expression $register] } {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        break
      }
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 544 "No registers match spare group $name ([lrange $group 1 end])."
  }

  # A group's registers are cut in two at the middle of its longer side, and
  # each half again, until every register of a run lies within
  # SPARE_RUN_REACH_UM of the run's median. Each run gets a cluster there, so
  # that no register of a long strip is far from a spare.
  set reach [expr {$::env(SPARE_RUN_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set pending [list [lmap x $xs y $ys { list $x $y }]]
  set runs {}
  while { [llength $pending] } {
    set pending [lassign $pending run]
    set middle_x [spare::median [lmap point $run { lindex $point 0 }]]
    set middle_y [spare::median [lmap point $run { lindex $point 1 }]]
    set farthest 0
    foreach point $run {
      lassign $point x y
      set farthest [expr {max($farthest, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
    if { $farthest <= $reach || [llength $run] < 2 } {
      lappend runs $run
      continue
    }
    set run_xs [lmap point $run { lindex $point 0 }]
    set run_ys [lmap point $run { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$run_xs] - [tcl::mathfunc::min {*}$run_xs] >=
                    [tcl::mathfunc::max {*}$run_ys] - [tcl::mathfunc::min {*}$run_ys] ? 0 : 1}]
    set values [lmap point $run { lindex $point $axis }]
    set cut [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    set low {}
    set high {}
    foreach point $run {
      if { [lindex $point $axis] <= $cut } { lappend low $point } else { lappend high $point }
    }
    lappend pending $low $high
  }
  set runs [lsort -real -command { apply {{a b} {
    expr {[lindex $a 0 0] + [lindex $a 0 1] < [lindex $b 0 0] + [lindex $b 0 1] ? -1 : 1}
  }} } [lmap run $runs { lsort -real -index 0 $run }]]
  set number 0
  foreach run $runs {
    lappend groups [list ${name}_r[incr number] [spare::median [lmap point $run { lindex $point 0 }]] \
      [spare::median [lmap point $run { lindex $point 1 }]] [llength $run]]
  }
}

# ROW OCCUPANCY
# A site counts as taken where any cell, macro or hard placement blockage
# covers part of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set spare::row_height [expr {[lindex $spare::rows 0 3] - [lindex $spare::rows 0 1]}]
set spare::row_base [tcl::mathfunc::min {*}[lmap row $spare::rows { lindex $row 1 }]]
set index 0
foreach row $spare::rows {
  dict lappend spare::lines [expr {([lindex $row 1] - $spare::row_base) / $spare::row_height}] $index
  incr index
}

proc spare::cover { x0 y0 x1 y1 } {
  variable lines
  variable taken
  variable rows
  variable row_base
  variable row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - 1 - $row_base) / $row_height}]
  for { set line $first } { $line <= $last } { incr line } {
    if { ![dict exists $lines $line] } {
      continue
    }
    foreach index [dict get $lines $line] {
      lassign [lindex $rows $index] left bottom right top
      if { $x1 > $left && $x0 < $right } {
        dict lappend taken $index [list $x0 $x1]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    spare::cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# The channels' soft blockages keep global placement out, but not the spares:
# output stage registers are legalized into the channels, up to 1.2 mm from
# any strip (trial t3), and the channels had 5,300 um of free row width there.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  spare::cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare::free_runs { index } {
  variable free
  variable taken
  variable rows
  if { [dict exists $free $index] } {
    return [dict get $free $index]
  }
  lassign [lindex $rows $index] left bottom right
  set runs {}
  set at $left
  set ranges [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range start end
    if { $start > $at } {
      lappend runs [list $at [expr {min($start, $right)}]]
    }
    set at [expr {max($at, $end)}]
    if { $at >= $right } {
      break
    }
  }
  if { $at < $right } {
    lappend runs [list $at $right]
  }
  dict set free $index $runs
  return $runs
}

# Nearest spot on a site for a cell of the given width, by Manhattan distance
# from the cell's centre to the anchor, searched outwards row by row.
proc spare::nearest_spot { x y width } {
  variable lines
  variable rows
  variable row_base
  variable row_height
  set best {}
  set best_distance Inf
  set home [expr {int(floor(($y - $row_base) / $row_height))}]
  set last_line [tcl::mathfunc::max {*}[dict keys $lines]]
  for { set step 0 } { $step <= $last_line + abs($home) } { incr step } {
    foreach line [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if { ![dict exists $lines $line] } {
        continue
      }
      foreach index [dict get $lines $line] {
        lassign [lindex $rows $index] left bottom right top site
        set dy [expr {abs(($bottom + $top) / 2.0 - $y)}]
        if { $dy >= $best_distance } {
          continue
        }
        foreach run [free_runs $index] {
          lassign $run start end
          set low [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
          set high [expr {$left + (($end - $width - $left) / $site) * $site}]
          if { $low > $high } {
            continue
          }
          set at [expr {$left + round(($x - $width / 2.0 - $left) / $site) * $site}]
          set at [expr {min(max($at, $low), $high)}]
          set distance [expr {abs($at + $width / 2.0 - $x) + $dy}]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best [list $index $at]
          }
        }
      }
    }
    if { $step * $row_height >= $best_distance } {
      break
    }
  }
  return $best
}

proc spare::take_spot { index at width } {
  variable free
  set runs {}
  foreach run [free_runs $index] {
    lassign $run start end
    if { $at >= $start && $at + $width <= $end } {
      if { $at > $start } { lappend runs [list $start $at] }
      if { $at + $width < $end } { lappend runs [list [expr {$at + $width}] $end] }
    } else {
      lappend runs $run
    }
  }
  dict set free $index $runs
}

# CELLS
# The widest cells are placed first, so that the flops get the spots nearest
# the anchor and the small gates fill in around them.
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# cell, master, lower left corner x y (um), group, Manhattan distance from its centre to the anchor (um)"
set created 0
set kept {}
foreach group $groups {
  lassign $group group_name anchor_x anchor_y registers
  puts $report "group $group_name registers $registers anchor (median) [format {%.2f %.2f} \
    [spare::um $anchor_x] [spare::um $anchor_y]]"

  set cells {}
  set number 0
  foreach {master count} $mix {
    for { set k 0 } { $k < $count } { incr k } {
      lappend cells [list spare_${group_name}_[incr number] $master]
    }
  }
  set low_loads {}
  set high_loads {}
  set spares {}
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master $name]
    lappend spares $inst
    set flop [regexp {^sg13g2_s?df} [$master getName]]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $flop && $pin == "CLK" } {
        $iterm connect $clock_net
      } elseif { $flop && $pin == "RESET_B" } {
        lappend high_loads $iterm
      } else {
        lappend low_loads $iterm
      }
    }
    if { !$flop } {
      lappend kept $inst
    }
  }

  # Each tie cell drives at most SPARE_TIE_FANOUT pins, the library's fanout limit.
  set ties {}
  foreach {kind master loads} [list lo $tie_low $low_loads hi $tie_high $high_loads] {
    for { set first 0 } { $first < [llength $loads] } { incr first $tie_fanout } {
      set name spare_${group_name}_tie${kind}[expr {$first / $tie_fanout + 1}]
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$tie getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend kept $tie
      lappend ties $tie
    }
  }

  set by_width [lsort -integer -decreasing -command { apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
  }} } [concat $spares $ties]]
  foreach inst $by_width {
    set width [[$inst getMaster] getWidth]
    set spot [spare::nearest_spot $anchor_x $anchor_y $width]
    if { $spot == {} } {
      utl::error FLW 545 "No free sites left for [$inst getName]."
    }
    lassign $spot index at
    spare::take_spot $index $at $width
    lassign [lindex $spare::rows $index] left bottom right top site orient
    $inst setOrient $orient
    $inst setLocation $at $bottom
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    puts $report [format {  %-24s %-18s %9.2f %9.2f %s %7.2f} [$inst getName] [[$inst getMaster] getName] \
      [spare::um [$box xMin]] [spare::um [$box yMin]] $group_name [spare::um $distance]]
    incr created
  }
}
close $report

# dont_touch refuses any later connection, the supplies' too, so it comes last.
# The flops stay free, since the tree builder stops at a dont_touch sink.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 546 "$created spare and tie cells in [llength $groups] groups, listed in spare_cells.txt."

source [file join [file dirname [info script]] .. common check_placed.tcl]
