# CLOCK GATES AT THEIR REGISTERS
# Placement puts a clock gate beside the logic of its enable, and at the top
# that can be a millimetre from the registers it clocks. The tree builder then
# runs the gated branch back across the strip, and every register behind the
# gate waits for that branch. Each gate is moved to the middle of the sinks on
# its output, gates behind gates first, so that its enable path, which has the
# whole cycle, takes the distance instead.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if { [string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

proc sink_middle { gate } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return {}
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $gate || [$iterm getIoType] != "INPUT" } {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Gates that drive other gates move after them, so that they follow.
set moved 0
for { set round 0 } { $round < 3 } { incr round } {
  foreach gate $gates {
    set middle [sink_middle $gate]
    if { ![llength $middle] } {
      continue
    }
    set box [$gate getBBox]
    set x [expr {[lindex $middle 0] - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {[lindex $middle 1] - ([$box yMax] - [$box yMin]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if { $round == 0 } {
      incr moved
    }
  }
}
detailed_placement
utl::info FLW 580 "$moved clock gates placed at the middle of their sinks."
