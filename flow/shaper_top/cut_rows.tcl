# ROWS
# Only a thin halo is cut around every macro, so that the channels between the
# partitions keep their rows. Under each SRAM's own halo the rows are cut as
# well, which keeps cells out and leaves no rail there without a strap.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SRAM_HALO) sram_halo_x sram_halo_y
set keep_outs {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend keep_outs [list \
      [expr {[$box xMin] - round($sram_halo_x * $dbu)}] [expr {[$box yMin] - round($sram_halo_y * $dbu)}] \
      [expr {[$box xMax] + round($sram_halo_x * $dbu)}] [expr {[$box yMax] + round($sram_halo_y * $dbu)}]]
  }
}

set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece left right
      if { $right <= $x0 || $left >= $x1 } {
        lappend cut $piece
        continue
      }
      if { $left < $x0 } { lappend cut [list $left $x0] }
      if { $right > $x1 } { lappend cut [list $x1 $right] }
    }
    set pieces $cut
  }
  if { [llength $pieces] == 1 && [lindex $pieces 0] == [list [$box xMin] [$box xMax]] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece left right
    set first [expr {([lindex $piece 0] + $site_width - 1) / $site_width * $site_width}]
    set count [expr {($right - $first) / $site_width}]
    if { $count > 0 } {
      odb::dbRow_create $block "SRAM_CUT_[incr index]" $site $first $y $orient HORIZONTAL $count $site_width
    }
  }
}
