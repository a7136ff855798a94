# PARTITION PLACEMENT
# Ports 0 and 1 form the west column, 2 and 3 the east. The north row is R0 and
# the south row MX, so descriptor and result pins of every copy face the
# horizontal channel and their configuration and test pins face a strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Flat names from escaped Verilog identifiers keep their backslashes.
proc find_one { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 550 "No instance $name."
  }
  return $inst
}
proc size_um { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [size_um [find_one u_port0]] port_width port_height
set west_x [expr {$core_llx + $::env(STRIP_WEST)}]
set east_x [expr {$west_x + $port_width + $::env(CHANNEL_VERTICAL)}]
set south_y [expr {$core_lly + $::env(STRIP_SOUTH)}]
set north_y [expr {$south_y + $port_height + $::env(CHANNEL_HORIZONTAL)}]
foreach {name x y orientation} [list \
    u_port0 $west_x $north_y R0 \
    u_port1 $west_x $south_y MX \
    u_port2 $east_x $north_y R0 \
    u_port3 $east_x $south_y MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [find_one $name] setPlacementStatus FIRM
}

# OAM SRAMS
# Each port's two counter SRAMs sit in the strip its partition faces, above or
# below the partition's own SRAM columns: flush north in R0 for ports 0 and 2,
# flush south in MX for ports 1 and 3, pins towards the partitions.
lassign $::env(SRAM_HALO) sram_halo_x sram_halo_y
set side $::env(SRAM_SIDE_MARGIN)
foreach port {0 1 2 3} {
  set port_x [expr {$port < 2 ? $west_x : $east_x}]
  set x [expr {$port_x + $side}]
  foreach kind {frames bytes} {
    set sram [find_one "g_oam\[$port\].u_oam.u_$kind.u_macro"]
    lassign [size_um $sram] width height
    if { $port % 2 == 0 } {
      place_macro -macro_name [$sram getName] -location [list $x [expr {$core_ury - $height}]] -orientation R0
    } else {
      place_macro -macro_name [$sram getName] -location [list $x $core_lly] -orientation MX
    }
    $sram setPlacementStatus FIRM
    set x [expr {$x + $width + 2 * $sram_halo_x}]
  }
}

# CHANNELS
# Soft blockages keep global placement out of the channels between the
# partitions and leave them to repair buffers.
set channel_bottom [expr {round(($south_y + $port_height) * $dbu)}]
set channel_top [expr {round($north_y * $dbu)}]
set channel_west [expr {round(($west_x + $port_width) * $dbu)}]
set channel_east [expr {round($east_x * $dbu)}]
set north_top [expr {round(($north_y + $port_height) * $dbu)}]
[odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] $channel_bottom \
  [expr {round(($east_x + $port_width) * $dbu)}] $channel_top] setSoft
[odb::dbBlockage_create $block $channel_west [expr {round($south_y * $dbu)}] $channel_east $north_top] setSoft
