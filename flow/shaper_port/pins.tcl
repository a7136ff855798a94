# PIN REGIONS
# Descriptor and result pins sit at the south end of the west and east edges,
# beside the state SRAMs. The clock pin sits at the middle of the south edge,
# between the state SRAMs, where the top's clock distribution ends, so that
# the R0 and MX copies take mirror-equal branches. All other pins sit on the
# north edge east of the profile SRAM, close to the configuration decode and
# the upper-node bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set profile_width 784.48
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set south_end {20 320}
set clock_span [list [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]]
set north_from [expr {$core_llx + $::env(SRAM_SIDE_MARGIN) + $profile_width + 2 * $halo_x}]
set north_to [expr {$die_width - 20}]

set_io_pin_constraint -region "left:[join $south_end -]" \
  -pin_names {rst_n desc_valid desc_leaf* desc_len* desc_retry desc_ready}
set_io_pin_constraint -region "right:[join $south_end -]" \
  -pin_names {res_*}
set_io_pin_constraint -region "bottom:[join $clock_span -]" -pin_names {clk}
set_io_pin_constraint -region "top:$north_from-$north_to" \
  -pin_names {cfg_* time_now* time_age busy test_mode scan_en scan_in* scan_out* bist_*}
