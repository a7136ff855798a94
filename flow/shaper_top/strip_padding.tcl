# KEEP-OUTS IN THE OAM STRIPS
# Free sites beside the leaf, reply, stage 3 and capture registers, so that a later fix finds room
# next to them (floorplan note, "Release 1.3").
set padding_sites $::env(STRIP_PADDING_SITES)
set padding_pattern {^g_oam\[[0-3]\]\.u_oam\.(leaf[1-4]|access_read_data|capture_[a-z]+|[a-z_]+3|(frames|bytes)_select[45]|held[23])(\[[0-9]+\])?\$}

set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $padding_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend padded [sta::find_instance [$inst getName]]
  }
}
if {[llength $padded] < 800} {
  error "strip keep-outs: only [llength $padded] registers matched"
}
set_placement_padding -instances $padded -left $padding_sites -right $padding_sites
utl::info FLW 560 "Strip keep-outs of $padding_sites sites on [llength $padded] registers."
