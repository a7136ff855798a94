# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# STRAP PATTERN
# The TopMetal2 straps lie exactly over the partitions' TopMetal1 supply pins.
# Pitch and offset are read from u_port0, and every other copy must fall on
# the same pattern, which the outline was sized for.
proc pin_columns { inst } {
  set columns {}
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if { $name ni {VDD VSS} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != "TopMetal1" } {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend columns [list [$rect xMin] [$rect xMax] $name]
      }
    }
  }
  return [lsort -integer -index 0 -unique $columns]
}

set reference [pin_columns [$block findInst u_port0]]
if { [llength $reference] < 4 } {
  utl::error FLW 560 "u_port0 shows no TopMetal1 supply pins."
}
set strap_width [expr {[lindex $reference 0 1] - [lindex $reference 0 0]}]
set pitch [expr {[lindex $reference 2 0] - [lindex $reference 0 0]}]
set spacing [expr {[lindex $reference 1 0] - [lindex $reference 0 1]}]
set first_net [lindex $reference 0 2]
set offset [expr {([lindex $reference 0 0] - [$core xMin]) % $pitch}]
foreach port {u_port0 u_port1 u_port2 u_port3} {
  foreach column [pin_columns [$block findInst $port]] {
    set phase [expr {([lindex $column 0] - [$core xMin] - $offset) % $pitch}]
    set expected [expr {[lindex $column 2] == $first_net ? 0 : $strap_width + $spacing}]
    if { $phase != $expected } {
      utl::error FLW 561 "$port supply pin at x [expr {[lindex $column 0] / double($dbu)}] is off the strap pattern."
    }
  }
}

# GRID
# pdngen draws straps only along a layer's preferred direction, so TopMetal2
# is made vertical here and horizontal again once the grid is built.
$top_metal2 setDirection VERTICAL

define_pdn_grid -name core -voltage_domains CORE \
  -starts_with [expr {$first_net == "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width [expr {$strap_width / double($dbu)}] \
  -spacing [expr {$spacing / double($dbu)}] -pitch [expr {$pitch / double($dbu)}] \
  -offset [expr {$offset / double($dbu)}] -extend_to_boundary

# The strips beside the partitions and the vertical channel fall between two
# strap pairs of the pattern. Each gets a pair of its own in its middle that
# runs from bus to bus, since the short straps the grid generator otherwise
# leaves there are fed only through the Metal1 rails of the channel rows.
set west_port [[$block findInst u_port0] getBBox]
set east_port [[$block findInst u_port2] getBBox]
# The vertical channel's pair feeds only its repeaters, and its via stacks to
# the rails close the vertical tracks beneath them along the whole channel.
# Its straps are therefore of the layer's least width.
set channel_width [expr {round($::env(CHANNEL_STRAP_WIDTH) * $dbu)}]
foreach {left right width} [list [$core xMin] [$west_port xMin] $strap_width \
    [$west_port xMax] [$east_port xMin] $channel_width [$east_port xMax] [$core xMax] $strap_width] {
  set pair_width [expr {2 * $width + $spacing}]
  set channel_offset [expr {($left + $right - $pair_width) / 20 * 10 - [$core xMin]}]
  add_pdn_stripe -grid core -layer TopMetal2 -width [expr {$width / double($dbu)}] \
    -spacing [expr {$spacing / double($dbu)}] -pitch [expr {$pitch / double($dbu)}] \
    -offset [expr {$channel_offset / double($dbu)}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal2}

define_pdn_grid -name port -macro -cells {shaper_port} -voltage_domains CORE
add_pdn_connect -grid port -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal2}
