# PIN REGIONS
# Descriptor pins face the west strip and result pins the east strip, both
# centred on the horizontal channel that carries them to the far column.
# The north pins sit in the centre of the north edge, between the OAM SRAMs,
# with clk over the vertical channel, where the clock distribution starts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set port_height [expr {[[[ord::get_db] findMaster shaper_port] getHeight] / double($dbu)}]

set channel_middle [expr {$core_lly + $::env(STRIP_SOUTH) + $port_height + $::env(CHANNEL_HORIZONTAL) / 2.0}]
set side_pins "[expr {$channel_middle - 200}]-[expr {$channel_middle + 200}]"
set north_pins "[expr {$die_width / 2 - 100}]-[expr {$die_width / 2 + 100}]"

set_io_pin_constraint -region "left:$side_pins" -pin_names {desc_*}
set_io_pin_constraint -region "right:$side_pins" -pin_names {res_*}
set_io_pin_constraint -region "top:[expr {$die_width / 2 - 1}]-[expr {$die_width / 2 + 1}]" -pin_names {clk}
set_io_pin_constraint -region "top:$north_pins" \
  -pin_names {reg_* rst_n mclk mrst_n test_mode scan_en scan_in* scan_out* bist_*}
