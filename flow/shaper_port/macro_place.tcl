# SRAM PLACEMENT
# The profile SRAM sits flush with the north core edge in R0 and the two state
# SRAMs flush with the south edge in MX, so that every pin edge faces the
# datapath band. Word B is read first (P0), so its SRAM goes west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set side $::env(SRAM_SIDE_MARGIN)

set profile {}
set state {}
foreach inst [$block getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64* { lappend profile $inst }
    RM_IHPSG13_2P_256x32* { lappend state $inst }
  }
}
if { [llength $profile] != 1 || [llength $state] != 2 } {
  utl::error FLW 501 "Expected one profile SRAM and two state SRAMs, found [llength $profile] and [llength $state]."
}

proc macro_width { inst } {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc macro_height { inst } {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set state [lsort -command {apply {{a b} {
  set a_west [string match *word_b* [$a getName]]
  set b_west [string match *word_b* [$b getName]]
  if { $a_west != $b_west } { return [expr {$b_west - $a_west}] }
  return [string compare [$a getName] [$b getName]]
}}} $state]
set west [lindex $state 0]
set east [lindex $state 1]
set profile [lindex $profile 0]

place_macro -macro_name [$profile getName] -orientation R0 \
  -location [list [expr {$core_llx + $side}] [expr {$core_ury - [macro_height $profile]}]]
place_macro -macro_name [$west getName] -orientation MX \
  -location [list [expr {$core_llx + $side}] $core_lly]
place_macro -macro_name [$east getName] -orientation MX \
  -location [list [expr {$core_urx - $side - [macro_width $east]}] $core_lly]

foreach inst [list $profile $west $east] {
  $inst setPlacementStatus FIRM
  puts "[$inst getName] [$inst getOrient] [$inst getLocation]"
}
