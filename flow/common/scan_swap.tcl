# SCAN FLOP SWAP
# Every flop becomes sg13g2_sdfrbp_1 with its scan enable on scan_en. This runs
# before the power grid exists, because scan_replace crashes on IHP once it does.
# The scan data inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 510 "No scan_en net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbpq?_[12]$} $master] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# CHECKS
# Any flop left that is not a scan flop, and any clock gate whose test enable
# is not scan_en, would break shift.
set plain_flops {}
set gates_off_scan {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(s?df|dl)} $name] && $name != "sg13g2_sdfrbp_1" } {
    lappend plain_flops "[$inst getName] ($name)"
  }
  if { $name == "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] != $scan_enable } {
    lappend gates_off_scan [$inst getName]
  }
}
if { [llength $plain_flops] > 0 } {
  utl::error FLW 511 "Sequential cells left without scan: [lrange $plain_flops 0 9]"
}
if { [llength $gates_off_scan] > 0 } {
  utl::error FLW 512 "Clock gates with SCE off scan_en: [lrange $gates_off_scan 0 9]"
}
utl::info FLW 513 "Swapped $swapped flops to sg13g2_sdfrbp_1."
