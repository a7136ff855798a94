set database $::env(SITES_DB)
set out $::env(SITES_OUT)
set bands [expr {[info exists ::env(SITES_BANDS)] ? $::env(SITES_BANDS) : {20 50 100}}]
set reference [expr {[info exists ::env(SITES_REFERENCE)] ? $::env(SITES_REFERENCE) : ""}]
set flop_master sg13g2_sdfrbp_1   ;# the ECO's capture flops, to count the gaps that take one
set strips {0 1 2 3}

if {![file isfile $database] || [file size $database] == 0} {
  error "missing or empty database: $database"
}
if {$reference ne "" && (![file isfile $reference] || [file size $reference] == 0)} {
  error "missing or empty reference list: $reference"
}
file mkdir $out
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc micron {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc sequential {inst} {
  regexp {^sg13g2_(s?df|s?dl|slgcp)} [[$inst getMaster] getName]
}

# ROWS
set rows {}
set row_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [[$row getSite] getWidth]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $width]
  dict lappend row_at [$box yMin] [expr {[llength $rows] - 1}]
}
if {![llength $rows]} {
  error "no rows in $database"
}
set site_width [lindex $rows 0 4]
set flop [[ord::get_db] findMaster $flop_master]
if {$flop eq "NULL"} {
  error "no master $flop_master"
}
set flop_sites [expr {[$flop getWidth] / $site_width}]

# OCCUPANCY
# Each row gets the x ranges of the cells and of the fill cells over it. Blocks (SRAMs, partitions) may
# span many rows, so rows are searched for them; standard cells sit on the row at their own y.
set covered [dict create]
set filled [dict create]
set cells 0
set fills 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {[dict exists $row_at [$box yMin]] && [[$inst getMaster] getType] ne "BLOCK"} {
    set indices [dict get $row_at [$box yMin]]
  } else {
    set indices {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend indices $index
      }
    }
  }
  foreach index $indices {
    lassign [lindex $rows $index] x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    if {$fill} {
      dict lappend filled $index [list [$box xMin] [$box xMax]]
    } else {
      dict lappend covered $index [list [$box xMin] [$box xMax]]
    }
  }
  if {$fill} { incr fills } else { incr cells }
}

# PLACEMENT BLOCKAGES
set blocked [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      dict lappend blocked $index [list [$box xMin] [$box xMax]]
    }
  }
}

# Free runs {start end} of a row between low and high. With with_fill set, fill cells count as free.
proc free_runs {index low high with_fill} {
  global rows covered filled
  lassign [lindex $rows $index] x0 y0 x1 y1
  set low [expr {max($low, $x0)}]
  set high [expr {min($high, $x1)}]
  if {$low >= $high} {
    return {}
  }
  set taken [expr {[dict exists $covered $index] ? [dict get $covered $index] : {}}]
  if {!$with_fill && [dict exists $filled $index]} {
    lappend taken {*}[dict get $filled $index]
  }
  set runs {}
  set at $low
  foreach range [lsort -integer -index 0 $taken] {
    lassign $range start end
    if {$end <= $at} continue
    if {$start >= $high} break
    if {$start > $at} {
      lappend runs [list $at $start]
    }
    set at [expr {max($at, $end)}]
  }
  if {$at < $high} {
    lappend runs [list $at $high]
  }
  return $runs
}

proc sites_in {index low high} {
  global rows
  lassign [lindex $rows $index] x0 y0 x1 y1 width
  set low [expr {max($low, $x0)}]
  set high [expr {min($high, $x1)}]
  if {$low >= $high} {
    return 0
  }
  expr {($high - $x0) / $width - ($low - $x0 + $width - 1) / $width}
}

proc run_sites {index run} {
  lassign $run start end
  sites_in $index $start $end
}

# GROUPS
proc instance_named {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return {}
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Cells that feed only the group: repeated until no cell is added. Antenna diodes are not loads.
proc exclusive_cone {members} {
  set group [dict create]
  foreach inst $members {
    dict set group [$inst getName] $inst
  }
  set added 1
  while {$added} {
    set added 0
    foreach inst [dict values $group] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[sequential $inst] && [[$iterm getMTerm] getName] ne "D"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [dict exists $group [$driver getName]] || [sequential $driver]} continue
        if {[[$driver getMaster] getType] ne "CORE"} continue
        set only 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && [[$other getMaster] getType] ne "CORE_ANTENNACELL" &&
                ![dict exists $group [$other getName]]} {
              set only 0
            }
          }
        }
        if {$only} {
          dict set group [$driver getName] $driver
          set added 1
        }
      }
    }
  }
  dict values $group
}

# Registers below a clock gate's outputs, through buffers and inverters of its tree.
proc gated_registers {gates} {
  set found {}
  set queue {}
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[sequential $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc bounds {insts} {
  if {![llength $insts]} {
    error "bounding box of no cells"
  }
  set x0 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

set groups {}
set reply_boxes [dict create]
foreach strip $strips {
  set flops {}
  set gates {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match "g_oam\\\[$strip\\\].u_oam.access_read_data\\\[*" $name] && [sequential $inst]} {
      lappend flops $inst
    } elseif {[string match "g_oam\\\[$strip\\\].u_oam.u_stage3_gate.*" $name] && [sequential $inst]} {
      lappend gates $inst
    }
  }
  set memory [instance_named "g_oam\[$strip\].u_oam.u_bytes.u_macro"]
  if {[llength $flops] != 32 || ![llength $gates] || $memory eq ""} {
    error "strip $strip: [llength $flops] reply registers, [llength $gates] stage 3 gates, memory '$memory'"
  }
  set reply [exclusive_cone $flops]
  set leaf [gated_registers $gates]
  set names [lsort -unique [lmap inst $leaf { regsub {\[\d+\]\$.*|\$.*} [plain [$inst getName]] {} }]]
  if {![llength $leaf] || [lsearch -glob $names *leaf3] < 0} {
    error "strip $strip: no leaf3 below the stage 3 gates"
  }
  dict set reply_boxes $strip [bounds $flops]
  set xs [lmap inst $flops { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }]
  set ys [lmap inst $flops { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend groups [list $strip reply_registers $flops "access_read_data flops" [bounds $flops]]
  lappend groups [list $strip reply_middle $flops "mean place of the access_read_data flops" \
    [list $middle_x $middle_y $middle_x $middle_y]]
  lappend groups [list $strip reply $reply "access_read_data flops and the [expr {[llength $reply] - 32}] cells that feed only them" \
    [bounds $reply]]
  lappend groups [list $strip leaf $leaf "flops of the stage 3 gates: [join [lmap name $names { lindex [split $name .] end }] {, }]" \
    [bounds $leaf]]
  set leaf3 [lsearch -all -inline -glob -index 0 [lmap inst $leaf { list [plain [$inst getName]] $inst }] {*.leaf3\[*}]
  lappend groups [list $strip leaf3 [lmap item $leaf3 { lindex $item 1 }] "leaf3 flops" \
    [bounds [lmap item $leaf3 { lindex $item 1 }]]]
  lappend groups [list $strip memory [list $memory] "u_bytes.u_macro" [bounds [list $memory]]]
}

set handle [open $out/groups.tsv w]
puts $handle "strip\tgroup\tcells\tx0\ty0\tx1\ty1\twhat"
foreach entry $groups {
  lassign $entry strip name members what box
  puts $handle [join [list $strip $name [llength $members] {*}[lmap value $box { micron $value }] $what] \t]
}
close $handle

# FREE SITES
# A band is the group's box grown by its width on every side, box included; a row counts when its middle
# lies inside. Fill cells count as free in free and as taken in empty. Blocked counts the free sites under
# placement blockages (every one of this top's is soft), which the legalizer may still use.
set handle [open $out/free_sites.tsv w]
puts $handle "strip\tgroup\tband\trows\tsites\tfree\tempty\tfill\tlargest\tlargest_x\tlargest_y\tfitting\tblocked"
foreach entry $groups {
  lassign $entry strip name members what box
  lassign $box gx0 gy0 gx1 gy1
  set seen 0
  foreach band $bands {
    set grow [expr {round($band * $dbu)}]
    set low_x [expr {$gx0 - $grow}]
    set high_x [expr {$gx1 + $grow}]
    set low_y [expr {$gy0 - $grow}]
    set high_y [expr {$gy1 + $grow}]
    set count 0
    set total 0
    set free 0
    set empty 0
    set largest 0
    set fitting 0
    set under_blockage 0
    set where {- -}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      if {$middle < $low_y || $middle > $high_y || $x1 <= $low_x || $x0 >= $high_x} continue
      incr count
      incr total [sites_in $index $low_x $high_x]
      foreach run [free_runs $index $low_x $high_x 1] {
        set sites [run_sites $index $run]
        incr free $sites
        if {$sites > $largest} {
          set where [list [micron [lindex $run 0]] [micron $y0]]
        }
        if {[dict exists $blocked $index]} {
          lassign $run start end
          foreach range [dict get $blocked $index] {
            lassign $range from to
            incr under_blockage [sites_in $index [expr {max($start, $from)}] [expr {min($end, $to)}]]
          }
        }
        set largest [expr {max($largest, $sites)}]
        incr fitting [expr {$sites / $flop_sites}]
      }
      foreach run [free_runs $index $low_x $high_x 0] {
        incr empty [run_sites $index $run]
      }
    }
    if {$count} {
      set seen 1
    }
    puts $handle [join [list $strip $name $band $count $total $free $empty [expr {$free - $empty}] $largest {*}$where $fitting $under_blockage] \t]
  }
  if {!$seen} {
    error "strip $strip $name: no rows within [lindex [lsort -real $bands] end] um"
  }
}
close $handle

# INSTANCES
set handle [open $out/instances.tsv w]
puts $handle "name\tmaster\tx\ty\twidth"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  puts $handle [join [list [plain [$inst getName]] [[$inst getMaster] getName] \
    [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [micron [[$inst getMaster] getWidth]]] \t]
}
close $handle

# CELLS THAT THE REFERENCE LACKS
# Each is given to the strip of the nearest named cell that it reaches through nets of new cells, or else to
# the strip whose reply registers are nearest. Nets with more than 16 pins (clock trunks, resets, scan
# enable) are not followed.
proc strip_of {name} {
  if {[regexp {^g_oam\[(\d)\]\.} $name match strip]} {
    return $strip
  }
  return ""
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[regexp {^sg13g2_slgcp} $master]} { return "clock gate" }
  if {[sequential $inst]} { return flop }
  if {[string match clk* $name]} { return "clock buffer" }
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { return antenna }
  if {[string match eco_cell_* $name]} { return "copied logic" }
  if {[string match eco_isolation_* $name]} { return "start net buffer" }
  return repair
}

if {$reference ne ""} {
  set known [dict create]
  set list_handle [open $reference]
  gets $list_handle
  while {[gets $list_handle line] >= 0} {
    dict set known [lindex [split $line \t] 0] 1
  }
  close $list_handle
  if {![dict size $known]} {
    error "empty reference list: $reference"
  }

  set fresh [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $known [plain [$inst getName]]]} {
      dict set fresh [$inst getName] $inst
    }
  }
  if {![dict size $fresh]} {
    error "$database has no cell that the reference lacks"
  }

  set handle [open $out/eco_cells.tsv w]
  puts $handle "name\tmaster\tkind\tstrip\thow\tsites\tx\ty\tdistance\tcentre_distance"
  dict for {name inst} $fresh {
    set strip [strip_of [plain $name]]
    set how name
    if {$strip eq ""} {
      set how nets
      set seen [dict create $name 1]
      set layer [list $inst]
      for {set depth 0} {$depth < 8 && $strip eq "" && [llength $layer]} {incr depth} {
        set votes [dict create]
        set next {}
        foreach member $layer {
          foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
              set neighbour [$other getInst]
              set other_name [$neighbour getName]
              if {[dict exists $seen $other_name]} continue
              dict set seen $other_name 1
              set label [strip_of [plain $other_name]]
              if {$label ne ""} {
                dict incr votes $label
              } elseif {[dict exists $fresh $other_name]} {
                lappend next $neighbour
              }
            }
          }
        }
        if {[dict size $votes]} {
          set strip [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        set layer $next
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$strip eq ""} {
      set how nearest
      set best {}
      foreach candidate $strips {
        lassign [dict get $reply_boxes $candidate] bx0 by0 bx1 by1
        set gap [expr {hypot(max(0, max($bx0 - $x, $x - $bx1)), max(0, max($by0 - $y, $y - $by1)))}]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set strip $candidate
        }
      }
    }
    lassign [dict get $reply_boxes $strip] bx0 by0 bx1 by1
    set distance [expr {hypot(max(0, max($bx0 - $x, $x - $bx1)), max(0, max($by0 - $y, $y - $by1)))}]
    set centre [expr {hypot($x - ($bx0 + $bx1) / 2.0, $y - ($by0 + $by1) / 2.0)}]
    puts $handle [join [list [plain $name] [[$inst getMaster] getName] [kind_of $inst] "g_oam\[$strip\]" $how \
      [expr {[[$inst getMaster] getWidth] / $site_width}] [micron $x] [micron $y] [micron $distance] \
      [micron $centre]] \t]
  }
  close $handle
}

# SUMMARY
set all_sites 0
set all_free 0
set all_empty 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows $index] x0 y0 x1 y1
  incr all_sites [sites_in $index $x0 $x1]
  foreach run [free_runs $index $x0 $x1 1] {
    incr all_free [run_sites $index $run]
  }
  foreach run [free_runs $index $x0 $x1 0] {
    incr all_empty [run_sites $index $run]
  }
}
set handle [open $out/summary.rpt w]
puts $handle "free_sites database $database"
puts $handle "rows [llength $rows] site_width [micron $site_width] flop $flop_master sites $flop_sites"
puts $handle "cells $cells fills $fills"
puts $handle "sites $all_sites free $all_free empty $all_empty"
puts $handle "reference [expr {$reference eq "" ? "none" : $reference}]"
puts $handle end
close $handle
