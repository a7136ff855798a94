# CELLS THAT MAY MAKE ROOM
# Release 1.1's standard cells near each strip's reply and leaf registers may
# shift along their rows by a bounded distance to make room for the ECO's new
# cells. Cells whose move could cost timing, antenna protection or a limit
# are held, and the list says why, one line each.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_START_PARASITICS)/fast_1p32V_m40C.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_margin $::env(ECO_ROOM_SETUP_MARGIN)
set hold_margin $::env(ECO_ROOM_HOLD_MARGIN)
set reach [expr {round($::env(ECO_ROOM_REGION) * $dbu)}]

# REGIONS
# One box for each strip: its reply, leaf and stage 3 registers, widened by
# the reach on every side.
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_oam\[(\d)\]\.u_oam\.(access_read_data|leaf3|valid3|is_access3|kind3|write3)} $name match strip] } {
    set box [$inst getBBox]
    if { [dict exists $boxes $strip] } {
      lassign [dict get $boxes $strip] x0 y0 x1 y1
      dict set boxes $strip [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if { [dict size $boxes] != 4 } {
  utl::error FLW 740 "Found the registers of [dict size $boxes] strips, not 4."
}
set regions [open $::env(REPORTS_DIR)/eco_regions.txt w]
foreach strip [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $strip] x0 y0 x1 y1
  dict set boxes $strip [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  puts $regions [format "g_oam\[%s\] %.2f %.2f %.2f %.2f" $strip {*}[lmap v [dict get $boxes $strip] { expr {$v / double($dbu)} }]]
}
close $regions

proc in_region { inst } {
  global boxes
  lassign [$inst getLocation] x y
  foreach box [dict values $boxes] {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# NETS NEAR A LIMIT
# Limits are tightened by a fifth, and every cell on a net that then breaks
# one is held: the band's nets already sit near them.
set_max_transition [expr {0.8 * 0.75}] [current_design]
set_max_fanout [expr {0.8 * 8}] [current_design]
set_max_capacitance [expr {0.8 * 0.3}] [current_design]
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set near_nets [dict create]
foreach line [split $violations "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name pin] } {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
      dict set near_nets [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
}

# PARTITION OUTPUTS
set partition_nets [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        dict set partition_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

# HELD CELLS
proc held_reason { inst } {
  global near_nets partition_nets setup_margin hold_margin
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] != "PLACED" } {
    return fixed
  }
  if { [$master getType] == "CORE_ANTENNACELL" } {
    return antenna
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$net getSigType] == "CLOCK" && [$iterm isOutputSignal] } {
      return clock
    }
    if { [llength [$net getBTerms]] } {
      return port
    }
    if { [$iterm isInputSignal] && [dict exists $partition_nets [$net getName]] } {
      return partition_output
    }
    if { [dict exists $near_nets [$net getName]] } {
      return near_limit
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" } {
      continue
    }
    set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    if { $pin == "" } {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup ne "INF" && $setup < $setup_margin } {
      return setup
    }
    if { $hold ne "INF" && $hold < $hold_margin } {
      return hold
    }
  }
  return {}
}

set counts [dict create]
set held_file [open $::env(REPORTS_DIR)/eco_held.txt w]
set movable_file [open $::env(REPORTS_DIR)/eco_movable.txt w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" || ![in_region $inst] } {
    continue
  }
  set reason [held_reason $inst]
  if { $reason == {} } {
    puts $movable_file [$inst getName]
    dict incr counts movable
  } else {
    puts $held_file "[$inst getName] $reason"
    dict incr counts $reason
  }
}
close $held_file
close $movable_file
utl::info FLW 741 "ECO room: [join [lmap {key value} $counts { format "%s %d" $key $value }] {, }]."

# NETS THAT NEED ISOLATION
# New loads on a net of release 1.1 slow its own paths. Where those have less
# setup slack at slow than the margin, the new loads hang from a buffer beside
# the driver; other nets take them directly, and may be repaired.
set isolate_margin $::env(ECO_ISOLATE_MARGIN)
set critical_file [open $::env(REPORTS_DIR)/eco_critical_nets.txt w]
set critical 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if { $pin != "" } {
        set slack [get_property $pin slack_max]
        if { $slack ne "INF" && $slack < $isolate_margin } {
          puts $critical_file [$net getName]
          incr critical
        }
      }
    }
  }
}
close $critical_file
utl::info FLW 747 "ECO room: $critical nets of release 1.1 with less than $isolate_margin ns of setup slack."
