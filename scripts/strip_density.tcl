set database $::env(DENSITY_DB)
set out $::env(DENSITY_OUT)
set windows [expr {[info exists ::env(DENSITY_WINDOWS)] ? $::env(DENSITY_WINDOWS) : {20 50}}]
set margin [expr {[info exists ::env(DENSITY_MARGIN)] ? $::env(DENSITY_MARGIN) : 20}]
set bin_um 5.0

if {![file isfile $database] || [file size $database] == 0} {
  error "missing or empty database: $database"
}
file mkdir $out
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / ($bin_um * $dbu)))}]
set lines [expr {int(ceil([$die yMax] / ($bin_um * $dbu)))}]

# REGISTER GROUPS
# Patterns on the flops' names, in each strip g_oam[p]
set groups {
  leaf   {u_oam.leaf1* u_oam.leaf2* u_oam.leaf3* u_oam.leaf4* u_oam.skid_leaf*}
  reply  {u_oam.access_read_data*}
  stage3 {u_oam.frames_data3* u_oam.bytes_data3* u_oam.is_access3* u_oam.write3* u_oam.kind3*
          u_oam.valid3* u_oam.len3* u_oam.frames_select* u_oam.bytes_select*}
}

proc bin_of {x y} {
  set column [expr {int($x / ($::bin_um * $::dbu))}]
  set line [expr {int($y / ($::bin_um * $::dbu))}]
  return [list [expr {min($column, $::columns - 1)}] [expr {min($line, $::lines - 1)}]]
}

# ROW CAPACITY
# Site area of every row, spread over the bins that it crosses
array set capacity {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set line [lindex [bin_of [$box xMin] [$box yMin]] 1]
  set step [expr {$bin_um * $dbu}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {(floor($x / $step) + 1) * $step}]} {
    set end [expr {min([$box xMax], (floor($x / $step) + 1) * $step)}]
    set column [lindex [bin_of $x [$box yMin]] 0]
    set key $column,$line
    set add [expr {($end - $x) / $dbu * $height}]
    if {[info exists capacity($key)]} {
      set capacity($key) [expr {$capacity($key) + $add}]
    } else {
      set capacity($key) $add
    }
  }
}

# CELL AREA
# Standard cells by the bin of their centre; fill, taps and blocks are left out.
array set used {}
set registers [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {[string match "TAP_*" $name] || [string match "*tapcell*" $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [join [bin_of $x $y] ,]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[info exists used($key)]} {
    set used($key) [expr {$used($key) + $area}]
  } else {
    set used($key) $area
  }
  set plain [string map {\\ {}} $name]
  if {[regexp {^g_oam\[([0-3])\]\.(.*)$} $plain -> strip rest]} {
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $rest]} {
          dict lappend registers $strip,$group [list $x $y]
          break
        }
      }
    }
  }
}

# Used and row area over the bins whose centres lie inside a box in DBU
proc box_sums {x0 y0 x1 y1} {
  lassign [bin_of [expr {max(0, $x0)}] [expr {max(0, $y0)}]] c0 l0
  lassign [bin_of [expr {max(0, $x1)}] [expr {max(0, $y1)}]] c1 l1
  set area 0.0
  set rows 0.0
  for {set c $c0} {$c <= $c1} {incr c} {
    for {set l $l0} {$l <= $l1} {incr l} {
      if {[info exists ::used($c,$l)]} { set area [expr {$area + $::used($c,$l)}] }
      if {[info exists ::capacity($c,$l)]} { set rows [expr {$rows + $::capacity($c,$l)}] }
    }
  }
  return [list $area $rows]
}

# REPORT
# For each strip and group: the band (the registers' bounding box plus the margin) with its cell and
# row area, and the density of square windows centred on each register (mean and largest).
proc group_line {strip group points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set m [expr {$::margin * $::dbu}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $m}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $m}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $m}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $m}]
  lassign [box_sums $x0 $y0 $x1 $y1] area rows
  set line [list $strip $group [llength $points] \
    [format "%.0fx%.0f" [expr {($x1 - $x0) / $::dbu}] [expr {($y1 - $y0) / $::dbu}]] \
    [format %.0f $area] [format %.0f $rows] [format %.3f [expr {$rows > 0 ? $area / $rows : 0}]]]
  foreach window $::windows {
    set half [expr {$window * $::dbu / 2.0}]
    set densities {}
    foreach point $points {
      lassign $point x y
      lassign [box_sums [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] a r
      if {$r > 0} { lappend densities [expr {$a / $r}] }
    }
    if {![llength $densities]} {
      error "no rows around the $group registers of strip $strip"
    }
    set mean [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
    lappend line [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$densities]]
  }
  return [join $line \t]
}

# REPORT
# For each strip and group, and for the three groups together: the band (the registers' bounding box
# plus the margin) with its cell and row area, and the density of square windows centred on each
# register (mean and largest).
set report [open $out/strip_density.tsv w]
puts $report "strip\tgroup\tregisters\tband_um\tband_cell_um2\tband_row_um2\tband_density\t[join [lmap w $windows {list window${w}_mean window${w}_max}] \t]"
foreach strip {0 1 2 3} {
  set all {}
  foreach {group patterns} $groups {
    if {![dict exists $registers $strip,$group]} {
      error "no registers of group $group in strip $strip"
    }
    set points [dict get $registers $strip,$group]
    lappend all {*}$points
    puts $report [group_line $strip $group $points]
  }
  puts $report [group_line $strip all $all]
}
close $report
puts "strip density written to $out/strip_density.tsv"
