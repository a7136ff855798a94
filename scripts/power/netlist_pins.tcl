read_db $::env(POWER_DB)
set block [ord::get_db_block]
set out [open $::env(POWER_PINS) w]

# TOP PORTS
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    puts $out "port\t[$term getName]\t[$term getIoType]\t[[$term getNet] getName]"
  }
}

# CELL PINS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]\t[$master getName]"
  }
}
close $out
