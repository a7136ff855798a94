# OUTPUT BUFFERS AT THE PARTITIONS
# A partition's outputs leave through small buffers sized for its sign-off
# load of 20 fF, and the repairs leave the net at the block's pin alone. An
# output whose nearest load lies farther than PORT_OUTPUT_REACH_UM from its pin
# gets a buffer beside the pin. Without it, one output with its load 445 um
# away read 0.84 ns of slew against 0.75 ns at sign-off (layout15c).
set block [ord::get_db_block]
set reach [expr {$::env(PORT_OUTPUT_REACH_UM) * [$block getDbUnitsPerMicron]}]
set buffered 0
foreach port [$block getInsts] {
  if { [[$port getMaster] getName] != "shaper_port" } {
    continue
  }
  foreach iterm [$port getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach load [$net getITerms] {
      if { [$load getInst] != $port && [$load isInputSignal] } {
        lassign [[$load getInst] getLocation] x y
        lappend nearest [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      }
    }
    if { [llength $nearest] && [tcl::mathfunc::min {*}$nearest] > $reach } {
      insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $::env(PORT_OUTPUT_BUFFER) \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name port_output -net_name port_output
      incr buffered
    }
  }
}
utl::info FLW 573 "Buffered $buffered partition outputs beside their pins."

# ANTENNA DIODES AT THE PARTITIONS
# The router judges antennas at a partition by its abstract alone, and a long
# top net into a partition input, or out of a partition output to a gate, can
# still break the rule in the merged layout. One diode goes beside each
# partition input and beside each gate that a partition drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode { net x y } {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode "port_antenna_[incr count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

foreach port [$block getInsts] {
  if { [[$port getMaster] getName] != "shaper_port" } {
    continue
  }
  foreach iterm [$port getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] != $port && ![[[$load getInst] getMaster] isBlock] } {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 570 "Placed $count antenna diodes at the partitions' pins."
global_connect
detailed_placement

source [file join [file dirname [info script]] .. common pre_global_route.tcl]

# STRIP LAYERS
# In the north band east of the centre, the register port, the south link and
# port 2's OAM logic run more long horizontal nets than Metal3 and Metal5 carry
# with half of Metal3 kept back. Global routing then took them up over the
# SRAMs on Metal5 and overflowed the few vertical tracks at the SRAMs' edges.
# The strips' rows stand at about 55%, against the partition's 62%, and
# keep less of Metal3 back.
set_global_routing_layer_adjustment Metal3 $::env(STRIP_METAL3_ADJUSTMENT)

# CHANNEL LAYERS
# The channels hold only repeaters, so their Metal2 is free for through
# routes. Metal2 keeps the partition's adjustment for pin access in the strips
# alone, and the channels' nets get the rest of its tracks.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north [[$block findInst u_port0] getBBox]
set south [[$block findInst u_port3] getBBox]
proc microns { args } {
  upvar 1 dbu dbu
  lmap edge $args { expr {$edge / double($dbu)} }
}
set_global_routing_layer_adjustment Metal2 $::env(CHANNEL_METAL2_ADJUSTMENT)

# The west and east strips are rows alone. In the north and south strips the
# rows lie in the band between the partitions and the SRAM halos and in the
# columns beside the SRAMs. The halos in front of the SRAMs' pin edges hold no
# cell, only the escapes to the SRAMs' Metal2 pins, and keep the channels'
# Metal2.
lassign $::env(SRAM_HALO) halo_x halo_y
set rows [list \
  [microns [$core xMin] [$core yMin] [$north xMin] [$core yMax]] \
  [microns [$south xMax] [$core yMin] [$core xMax] [$core yMax]]]
foreach side {north south} {
  if { $side == "north" } {
    lassign [microns [$north yMax] [$core yMax]] strip_low strip_high
  } else {
    lassign [microns [$core yMin] [$south yMin]] strip_low strip_high
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] != "shaper_port" } {
      lassign [microns [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
      if { $y0 >= $strip_low && $y1 <= $strip_high } {
        lappend boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
      }
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  if { $side == "north" } {
    set band_high [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    lappend rows [list {*}[microns [$core xMin]] $strip_low {*}[microns [$core xMax]] $band_high]
    lassign [list $band_high $strip_high] column_low column_high
  } else {
    set band_low [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    lappend rows [list {*}[microns [$core xMin]] $band_low {*}[microns [$core xMax]] $strip_high]
    lassign [list $strip_low $band_low] column_low column_high
  }
  set left [microns [$core xMin]]
  foreach box $boxes {
    if { [lindex $box 0] > $left } {
      lappend rows [list $left $column_low [lindex $box 0] $column_high]
    }
    set left [expr {max($left, [lindex $box 2])}]
  }
  if { $left < [microns [$core xMax]] } {
    lappend rows [list $left $column_low {*}[microns [$core xMax]] $column_high]
  }
}
foreach region $rows {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.65
}

# CLOCK LAYERS
# TopMetal1 keeps few free tracks between the supply pads of its via stacks,
# and clock nets that climbed to it came out two to three times their span,
# with three to five times the load that the tree was built for. The tree's
# nets stay on Metal2 to Metal5.
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [llength [$net getITerms]] > 1 } {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers Metal2-Metal5 [get_nets $clock_nets]
utl::info FLW 571 "[llength $clock_nets] clock nets are routed on Metal2 to Metal5."

# CLOCK STRUCTURE
# The fixed drivers' nets run on the layers along the channels, and the west
# and east nets of each mirror pair are matched in length.
set structure {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [[$inst getMaster] getName] == $::env(CLOCK_DRIVER_CELL) } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend structure [[$iterm getNet] getName]
      }
    }
  }
}
set_net_routing -layers Metal4-Metal5 [get_nets $structure]
foreach name $structure {
  if { [string match *west* $name] } {
    set_net_routing -match_length 10 [get_nets [list $name [string map {west east} $name]]]
  }
}
utl::info FLW 572 "[llength $structure] clock structure nets are routed on Metal4 and Metal5."
