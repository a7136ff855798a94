# CLOCK ROOT DELAY
# One buffer between the clock pin and the root inverter puts every register
# of a copy inside the insertion window of the floorplan note (1.76 to
# 2.03 ns at slow, flat), where the tree alone came out with its earliest
# register 12 ps early (layout15).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findInst clkbuf_0_clk] getLocation] root_x root_y
insert_buffer -net clk -buffer_cell sg13g2_buf_8 \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
  -buffer_name clk_root_delay -net_name clk_root
detailed_placement
