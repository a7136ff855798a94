# SRAM READ REGISTERS
# The strips' pin registers (frames_data3, bytes_data3) take the SRAMs' read
# data, which leaves the macro 5.6 ns after its clock at slow. Global placement
# pulls them towards their loads, up to 1.6 mm from the output pins in strip 2
# (trial t3), where the read then missed the setup goal. Each goes back beside
# the pin that drives it, just outside the macro's halo, and detailed placement
# legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(MEMORY_REGISTER_CLEARANCE) * $dbu)}]
set moved 0

foreach inst [$block getInsts] {
  if { ![regexp {^g_oam\\\[[0-3]\\\]\.u_oam\.(frames|bytes)_data3\\\[[0-9]+\\\]} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set pin {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      set pin $iterm
    }
  }
  if { $pin == {} } {
    utl::error FLW 570 "No SRAM output drives [$inst getName]."
  }

  lassign [$pin getAvgXY] found x y
  set macro [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if { abs($y - [$macro yMin]) < abs($y - [$macro yMax]) } {
    set y [expr {[$macro yMin] - $clearance - $height}]
  } else {
    set y [expr {[$macro yMax] + $clearance}]
  }
  $inst setLocation [expr {round($x - $width / 2.0)}] $y
  incr moved
}

if { $moved != 256 } {
  utl::error FLW 571 "Moved $moved SRAM read registers, not 256."
}
utl::info FLW 572 "Moved $moved SRAM read registers beside their output pins."
