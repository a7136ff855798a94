# CLOCK DISTRIBUTION
# The clock runs from the clk pin through a fixed H of drivers along the
# channels to the partitions' clock gates and to local taps, as the floorplan
# note plans it ("Clock distribution"). The tree builder then builds only the
# nets below the taps, which this script hands to it in CTS_ARGS.
source [file join [file dirname [info script]] .. common place_clock_gates.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_cell [[ord::get_db] findMaster $::env(CLOCK_DRIVER_CELL)]
set tap_cell [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set gate_cell $::env(CLOCK_GATE_CELL)

proc um { value } {
  upvar 1 dbu dbu
  expr {$value / double($dbu)}
}

# FLOORPLAN POINTS
set core [$block getCoreArea]
set north_west [[$block findInst u_port0] getBBox]
set south_west [[$block findInst u_port1] getBBox]
set north_east [[$block findInst u_port2] getBBox]
set x_centre [expr {([um [$north_west xMax]] + [um [$north_east xMin]]) / 2}]
set y_centre [expr {([um [$south_west yMax]] + [um [$north_west yMin]]) / 2}]
set x_west [expr {([um [$core xMin]] + [um [$north_west xMin]]) / 2}]
set x_east [expr {2 * $x_centre - $x_west}]

# Strip bands lie between the partitions and the halos of the OAM SRAMs.
lassign $::env(SRAM_HALO) sram_halo_x sram_halo_y
set north_sram [um [$core yMax]]
set south_sram [um [$core yMin]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] == "shaper_port" } {
    continue
  }
  set box [$inst getBBox]
  if { [um [$box yMin]] > $y_centre } {
    set north_sram [expr {min($north_sram, [um [$box yMin]])}]
  } else {
    set south_sram [expr {max($south_sram, [um [$box yMax]])}]
  }
}
set y_north [expr {([um [$north_west yMax]] + $north_sram - $sram_halo_y) / 2}]
set y_south [expr {([um [$south_west yMin]] + $south_sram + $sram_halo_y) / 2}]

# The partitions' clock pins sit at the middle of their channel edges.
set port_clock [[[$block findInst u_port0] findITerm clk] getBBox]
set x_port_west [expr {([um [$port_clock xMin]] + [um [$port_clock xMax]]) / 2}]
set x_port_east [expr {2 * $x_centre - $x_port_west}]
set x_quarter_west [expr {([um [$core xMin]] + $x_centre) / 2}]
set x_quarter_east [expr {2 * $x_centre - $x_quarter_west}]
set tap_span [expr {($x_centre - [um [$core xMin]]) / 4}]
set y_root [expr {[um [$core yMax]] - $::env(CLOCK_ROOT_DEPTH)}]

# TAPS
# Strip taps at the ends of the strip lines and at the side feeds, and
# channel taps at the structure's points for registers that the placer put in
# the channels. Each is {name x y input}.
set taps [list \
  [list root $x_centre $y_root clk] \
  [list west $x_west $y_centre clk_side_west_end] \
  [list east $x_east $y_centre clk_side_east_end] \
  [list trunk $x_centre [expr {($y_root + $y_centre) / 2}] clk_root_trunk] \
  [list centre $x_centre $y_centre clk_trunk] \
  [list arm_west [expr {($x_centre + $x_port_west) / 2}] $y_centre clk_arm_west] \
  [list arm_east [expr {($x_centre + $x_port_east) / 2}] $y_centre clk_arm_east] \
  [list ports_west $x_port_west $y_centre clk_arm_west_end] \
  [list ports_east $x_port_east $y_centre clk_arm_east_end] \
  [list south_arm $x_centre [expr {($y_centre + $y_south) / 2}] clk_south]]
foreach {side x_quarter} [list west $x_quarter_west east $x_quarter_east] {
  set inner [expr {$x_quarter + ($side == "west" ? $tap_span : -$tap_span)}]
  set outer [expr {$x_quarter - ($side == "west" ? $tap_span : -$tap_span)}]
  lappend taps \
    [list north_${side}_inner $inner $y_north clk_north_${side}_inner] \
    [list north_${side}_outer $outer $y_north clk_north_${side}_outer] \
    [list south_${side}_inner $inner $y_south clk_south_${side}_inner] \
    [list south_${side}_outer $outer $y_south clk_south_${side}_outer]
}

set ::clock_taps $taps

proc nearest_tap { x y } {
  set best {}
  set best_distance {}
  foreach tap $::clock_taps {
    set distance [expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}]
    if { $best_distance == {} || $distance < $best_distance } {
      set best [lindex $tap 0]
      set best_distance $distance
    }
  }
  return $best
}

proc centre_of { iterm } {
  upvar 1 dbu dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# GATE COPIES
# A clock gate whose registers lie in the reach of several taps gets a copy
# for each further tap, with the same enables, so that every copy stands next
# to its registers. Gates are taken from the registers up, and a gate's copies
# then hang from the copies of the gate above it in their own taps.
proc gate_depth { inst } {
  set gate_cell $::env(CLOCK_GATE_CELL)
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  if { [$net getName] == "clk" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == $gate_cell } {
      set above [gate_depth [$iterm getInst]]
      return [expr {$above ? $above + 1 : 0}]
    }
  }
  return 0
}

set gate_region [dict create]
set by_depth {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $gate_cell } {
    continue
  }
  set depth [gate_depth $inst]
  set drives_partition 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$load getInst] getMaster] getName] == "shaper_port" } {
      set drives_partition 1
    }
  }
  if { $depth && !$drives_partition } {
    lappend by_depth [list $depth $inst]
  }
}

set copies 0
foreach entry [lsort -integer -decreasing -index 0 $by_depth] {
  set gate [lindex $entry 1]
  set net [[$gate findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [dict exists $gate_region [$load getName]] } {
      set region [dict get $gate_region [$load getName]]
    } else {
      set region [nearest_tap {*}[centre_of $iterm]]
    }
    dict lappend regions $region $iterm
  }
  set order [lsort -decreasing -command { apply {{a b} {
    upvar 1 regions regions
    expr {[llength [dict get $regions $a]] - [llength [dict get $regions $b]]}
  }} } [dict keys $regions]]
  set first 1
  foreach region $order {
    set loads [dict get $regions $region]
    if { $first } {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { $pin != "GCLK" && [$iterm getNet] != "NULL" } {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$gate getName]_${region}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    set xs [lmap iterm $loads { lindex [centre_of $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [centre_of $iterm] 1 }]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
    $copy setPlacementStatus PLACED
    dict set gate_region [$copy getName] $region
  }
}
utl::info FLW 589 "$copies clock gate copies, one for each further tap that a gate's registers reach."

# STRUCTURE
# Each driver is {name x y input}, and its output net is named after it.
set clock_net [$block findNet clk]
set drivers [list \
  [list clk_root_trunk $x_centre $y_root clk] \
  [list clk_root_north_west $x_centre $y_root clk] \
  [list clk_root_north_east $x_centre $y_root clk] \
  [list clk_trunk $x_centre [expr {($y_root + $y_centre) / 2}] clk_root_trunk] \
  [list clk_arm_west $x_centre $y_centre clk_trunk] \
  [list clk_arm_east $x_centre $y_centre clk_trunk] \
  [list clk_south $x_centre $y_centre clk_trunk] \
  [list clk_arm_west_end [expr {($x_centre + $x_port_west) / 2}] $y_centre clk_arm_west] \
  [list clk_arm_east_end [expr {($x_centre + $x_port_east) / 2}] $y_centre clk_arm_east] \
  [list clk_ports_west $x_port_west $y_centre clk_arm_west_end] \
  [list clk_ports_east $x_port_east $y_centre clk_arm_east_end] \
  [list clk_side_west $x_port_west $y_centre clk_arm_west_end] \
  [list clk_side_east $x_port_east $y_centre clk_arm_east_end] \
  [list clk_side_west_end [expr {($x_port_west + $x_west) / 2}] $y_centre clk_side_west] \
  [list clk_side_east_end [expr {($x_port_east + $x_east) / 2}] $y_centre clk_side_east] \
  [list clk_south_end $x_centre [expr {($y_centre + $y_south) / 2}] clk_south] \
  [list clk_south_west $x_centre $y_south clk_south_end] \
  [list clk_south_east $x_centre $y_south clk_south_end]]
foreach {side x_quarter} [list west $x_quarter_west east $x_quarter_east] {
  lappend drivers \
    [list clk_north_${side}_half [expr {($x_centre + $x_quarter) / 2}] $y_north clk_root_north_$side] \
    [list clk_north_${side}_inner $x_quarter $y_north clk_north_${side}_half] \
    [list clk_north_${side}_outer $x_quarter $y_north clk_north_${side}_half] \
    [list clk_south_${side}_half [expr {($x_centre + $x_quarter) / 2}] $y_south clk_south_$side] \
    [list clk_south_${side}_inner $x_quarter $y_south clk_south_${side}_half] \
    [list clk_south_${side}_outer $x_quarter $y_south clk_south_${side}_half]
}

proc place_cell { name master x y } {
  upvar 1 block block dbu dbu
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

set structure {}
foreach driver $drivers {
  lassign $driver name x y input
  set inst [place_cell $name $driver_cell $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_of $inst] connect $net
  [input_of $inst] connect [$block findNet [expr {$input == "clk" ? $input : "${input}_net"}]]
  lappend structure $name
}

# PARTITION CLOCK GATES
# Each port's own clock gate drives that partition's clock pin alone and
# stands beside it, so it hangs from its column's driver.
set port_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [[$inst getMaster] getName] != $gate_cell } {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$load getInst] getMaster] getName] == "shaper_port" } {
      lassign [$inst getLocation] x y
      set side [expr {[um $x] < $x_centre ? "west" : "east"}]
      $iterm disconnect
      $iterm connect [$block findNet clk_ports_${side}_net]
      lappend port_gates [$inst getName]

      # The partition's clock pin takes 56 fF, more than the gate can drive
      # within the clock slew limit.
      set gate_net [$inst findITerm GCLK]
      set name clk_port_[llength $port_gates]
      set box [$load getBBox]
      set buffer [place_cell $name $tap_cell [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [input_of $buffer] connect [$gate_net getNet]
      $load disconnect
      $load connect $net
      [output_of $buffer] connect $net
      lappend structure $name
    }
  }
}
utl::info FLW 590 "[llength $port_gates] partition clock gates hang from the column drivers."

# Every other sink of clk goes to the nearest tap, and a gate to its own.
set members [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [$inst getName] in $structure } {
    continue
  }
  if { [dict exists $gate_region [$inst getName]] } {
    set tap [dict get $gate_region [$inst getName]]
  } else {
    set tap [nearest_tap {*}[centre_of $iterm]]
  }
  dict lappend members $tap $iterm
}

# Below a tap its clock gates and its other sinks hang from drivers of their
# own, so that every group of registers has a root of its own to trim.
proc split_sinks { iterms } {
  set gate_cell $::env(CLOCK_GATE_CELL)
  set gates {}
  set others {}
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] getName] == $gate_cell } {
      lappend gates $iterm
    } else {
      lappend others $iterm
    }
  }
  return [list $gates $others]
}

proc hang { name x y input iterms } {
  upvar 1 block block dbu dbu tap_cell tap_cell
  set inst [place_cell $name $tap_cell $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_of $inst] connect $net
  [input_of $inst] connect $input
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set tree_nets {}
set tap_inputs {}
foreach tap $taps {
  lassign $tap name x y input
  if { ![dict exists $members $name] } {
    continue
  }
  lassign [split_sinks [dict get $members $name]] gates others
  set tap_input [$block findNet [expr {$input == "clk" ? $input : "${input}_net"}]]
  lappend tap_inputs [list $name [$tap_input getName]]
  if { [llength $gates] } {
    lappend tree_nets [[hang clk_tap_${name}_gates $x $y $tap_input $gates] getName]
  }
  if { [llength $others] } {
    lappend tree_nets [[hang clk_tap_${name}_registers $x $y $tap_input $others] getName]
  }
}

# Gates behind gates, nearest the taps first, so that each gate's registers
# get their own driver beside the gate.
set pending {}
set groups 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $gate_cell && [$inst getName] ni $port_gates } {
    lappend pending $inst
  }
}
foreach gate $pending {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [split_sinks $loads] gates others
  lappend tree_nets [$net getName]
  if { [llength $gates] && [llength $others] } {
    lassign [$gate getLocation] x y
    lappend tree_nets [[hang clk_group_[incr groups] [um $x] [um $y] $net $others] getName]
  }
}

# MANAGEMENT CLOCK
# mclk has a tap of its own beside its registers, with its gates and its other
# registers on drivers of their own like the taps of clk, so that its groups
# can be trimmed to its latest one.
set management_net [$block findNet mclk]
set loads {}
set xs {}
set ys {}
foreach iterm [$management_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
    lassign [centre_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
lassign [split_sinks $loads] gates others
if { [llength $gates] } {
  lappend tree_nets [[hang clk_tap_management_gates $x $y $management_net $gates] getName]
}
if { [llength $others] } {
  lappend tree_nets [[hang clk_tap_management_registers $x $y $management_net $others] getName]
}

# The structure is kept as placed and sized from here on.
detailed_placement
foreach name $structure {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [$block findNet ${name}_net] setDoNotTouch 1
}

set ::clock_structure_nets $structure
set ::clock_tree_nets $tree_nets
set ::clock_tap_inputs $tap_inputs
# The trees below the taps are short and take the default rule. A wider rule
# took two to three tracks for each clock net in the north band, where global
# routing overflowed.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -apply_ndr none -clk_nets {$::clock_tree_nets}"
utl::info FLW 591 "[llength $structure] structure drivers, [llength $tap_inputs] taps, [llength $::clock_tree_nets] nets for the tree builder."
