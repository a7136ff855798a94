set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

$top_metal2 setDirection HORIZONTAL

# EDGE BUSES
# Along the north and south edges the VDD straps run on to a TopMetal2 bus at
# the die edge. The VSS straps stop short of it on a TopMetal1 bus beneath,
# which crosses under the VDD straps, so neither net crosses the other.
set bus_width [expr {round(20.0 * $dbu)}]
set bus_gap [expr {round(4.0 * $dbu)}]
# The TopMetal1 pads of the outer rows' via stacks reach 0.95 um past the core
# edge, so the VSS bus stays 4 um clear of it to keep its 1.64 um spacing.
set core_gap [expr {round(4.0 * $dbu)}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]

proc strap_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] == $layer && [$sbox getDX] < [$sbox getDY] } {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

set edges [list \
  north [expr {[$core yMax] + $core_gap}] 1 \
  south [expr {[$core yMin] - $core_gap}] -1]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_ends {}
foreach {edge start direction} $edges {
  # TopMetal1 bus for VSS right outside the core, TopMetal2 bus for VDD beyond it
  set vss_near $start
  set vss_far [expr {$start + $direction * $bus_width}]
  set vdd_near [expr {$vss_far + $direction * $bus_gap}]
  set vdd_far [expr {$vdd_near + $direction * $bus_width}]
  odb::dbSBox_create $vss_wire $top_metal1 [$core xMin] [expr {min($vss_near, $vss_far)}] \
    [$core xMax] [expr {max($vss_near, $vss_far)}] STRIPE
  odb::dbSBox_create $vdd_wire $top_metal2 [$core xMin] [expr {min($vdd_near, $vdd_far)}] \
    [$core xMax] [expr {max($vdd_near, $vdd_far)}] STRIPE

  # VSS straps end on the TopMetal1 bus, joined by two columns of vias, or by
  # one where the strap is too narrow for two
  foreach sbox [strap_boxes $vss $top_metal2] {
    set x0 [$sbox xMin]
    set x1 [$sbox xMax]
    set y0 [$sbox yMin]
    set y1 [$sbox yMax]
    if { $direction > 0 && $y1 > $vss_far } {
      set y1 $vss_far
    } elseif { $direction < 0 && $y0 < $vss_far } {
      set y0 $vss_far
    } else {
      continue
    }
    set swire [$sbox getSWire]
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $top_metal2 $x0 $y0 $x1 $y1 $shape
    set middle [expr {($x0 + $x1) / 2}]
    set bus_middle [expr {($vss_near + $vss_far) / 2}]
    set rows [expr {($bus_width - $via_pitch) / $via_pitch}]
    set columns [list [expr {-$via_pitch / 2}] [expr {$via_pitch / 2}]]
    if { $x1 - $x0 < 2 * $via_pitch } {
      set columns [list 0]
    }
    foreach dx $columns {
      for { set row 0 } { $row < $rows } { incr row } {
        set dy [expr {($row - ($rows - 1) / 2.0) * $via_pitch}]
        odb::dbSBox_create $vss_wire $via [expr {$middle + $dx}] [expr {round($bus_middle + $dy)}] STRIPE
      }
    }
    lappend vss_ends [list $edge $x0 $x1 [expr {$direction > 0 ? $y1 - $bus_width : $y0}] [expr {$direction > 0 ? $y1 : $y0 + $bus_width}]]
  }

  # VDD straps stop at the far side of their bus
  foreach sbox [strap_boxes $vdd $top_metal2] {
    if { $direction > 0 && [$sbox yMax] > $vdd_far } {
      set swire [$sbox getSWire]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] $vdd_far [$sbox getWireShapeType]]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $top_metal2 {*}$box
    } elseif { $direction < 0 && [$sbox yMin] < $vdd_far } {
      set swire [$sbox getSWire]
      set box [list [$sbox xMin] $vdd_far [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $top_metal2 {*}$box
    }
  }
  set bus_$edge [list $vdd_near $vdd_far]
}

# TOPMETAL1 PADS OF THE VIA STACKS
# A stack from Metal1 or Metal5 up to TopMetal2 holds two TopMetal1 pads of
# unequal size, and the GDS gets a third from the via's parameters that
# overhangs them by 0.07 um. The overhang breaks TopMetal1's 1.64 um width
# (TM1.a), so each stack gets one plain pad over all of them, 0.1 um larger.
set pad_margin [expr {round(0.1 * $dbu)}]
set grid [expr {round(0.005 * $dbu)}]
foreach net [list $vdd $vss] {
  set pads [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        if { [$shape getTechLayer] != $top_metal1 } {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if { $x1 - $x0 > 5 * $dbu || $y1 - $y0 > 5 * $dbu } {
          continue
        }
        set key "[expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
        if { [dict exists $pads $key] } {
          lassign [dict get $pads $key] px0 py0 px1 py1
          set x0 [expr {min($x0, $px0)}]
          set y0 [expr {min($y0, $py0)}]
          set x1 [expr {max($x1, $px1)}]
          set y1 [expr {max($y1, $py1)}]
        }
        dict set pads $key [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set pad_wire [odb::dbSWire_create $net ROUTED]
  dict for {key box} $pads {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $pad_wire $top_metal1 \
      [expr {($x0 - $pad_margin) / $grid * $grid}] [expr {($y0 - $pad_margin) / $grid * $grid}] \
      [expr {($x1 + $pad_margin + $grid - 1) / $grid * $grid}] [expr {($y1 + $pad_margin + $grid - 1) / $grid * $grid}] STRIPE
  }
  utl::info FLW 562 "[$net getName]: [dict size $pads] TopMetal1 pads over via stacks."
}

# SUPPLY TAPS
# Three taps a rail on each of the north and south edges, at a sixth, a half
# and five sixths of the width. VDD taps sit on its bus, VSS taps on the end
# of the nearest VSS strap. Their centres are the feed points for sign-off.
set taps [open $::env(REPORTS_DIR)/supply_taps.txt w]
foreach {name net sig_type} [list VDD $vdd POWER VSS $vss GROUND] {
  # pdngen left pins where the straps met the die edge, which the trimmed VSS
  # straps no longer reach. Only the taps remain as pins.
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType $sig_type
  foreach edge {north south} {
    foreach share {1 3 5} {
      set x [expr {[$die xMin] + $share * [$die dx] / 6}]
      if { $name == "VDD" } {
        lassign [set bus_$edge] y0 y1
        set box [list [expr {$x - $bus_width / 2}] [expr {min($y0, $y1)}] [expr {$x + $bus_width / 2}] [expr {max($y0, $y1)}]]
      } else {
        set nearest ""
        foreach end $vss_ends {
          if { [lindex $end 0] != $edge } { continue }
          set distance [expr {abs(([lindex $end 1] + [lindex $end 2]) / 2 - $x)}]
          if { $nearest == "" || $distance < [lindex $nearest 0] } {
            set nearest [list $distance {*}[lrange $end 1 end]]
          }
        }
        set box [lrange $nearest 1 end]
        set box [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal2 {*}$box
      $bpin setPlacementStatus FIRM
      puts $taps [format "%s %s TopMetal2 %.2f %.2f %.2f" $name $edge \
        [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}] \
        [expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $dbu}] \
        [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
    }
  }
}
close $taps
