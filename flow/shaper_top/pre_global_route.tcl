# ANTENNA DIODES AT THE PARTITIONS
# The router judges antennas at a partition by its abstract alone, and a long
# top net into a partition input, or out of a partition output to a gate, can
# still break the rule in the merged layout. One diode goes beside each
# partition input and beside each gate that a partition drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode { net x y } {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode "port_antenna_[incr count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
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
