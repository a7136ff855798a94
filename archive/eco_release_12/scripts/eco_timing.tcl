set database $::env(TIMING_DB)
set spef $::env(TIMING_SPEF)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set port_views $::env(TIMING_PORT_VIEWS)
set path_count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 20}]
set traced [expr {[info exists ::env(TIMING_REGISTERS)] ? $::env(TIMING_REGISTERS) : {}}]
set endpoints [expr {[info exists ::env(TIMING_ENDPOINTS)] ? $::env(TIMING_ENDPOINTS) : {}}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# INPUTS
set view [dict get {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast} $corner]
set port_liberty $port_views/shaper_port_$view.lib
foreach input [list $database $spef $port_liberty] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "missing or empty input: $input"
  }
}
file mkdir $out

# LIBRARIES
# The SRAMs' fast view is characterised at -55 C, against -40 C for the cells.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $sram_kit/lib/${memory}_$sram_corner.lib
}
read_liberty $port_liberty

# DATABASE AND PARASITICS
# The partitions are timed by their Liberty view, so only top paths and the top's clock tree are exact here.
read_db $database
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/shaper_top.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# Unread outputs carry no wire, so only drivers with a load count as unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  error "$bare loaded drivers have no parasitics in $spef"
}

proc micron {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0.000
  }
  micron [$wire getLength]
}

proc femto {value} {
  format %.2f [expr {$value * 1000.0}]
}

# The active edge of a pin in the clock network, midway between early and late.
proc edge_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  list $early $late [format %.4f [expr {($early + $late) / 2.0}]]
}

# The database keeps the netlist's escapes in names, and the timer's names have none.
proc plain {name} {
  string map {\\ {}} $name
}

proc pin_name {iterm} {
  plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]
}

proc group_of {name} {
  if {[regexp {^(g_oam\[\d\])\.} $name match strip]} {
    return $strip
  }
  if {[regexp {^(u_port\d)$} $name match copy]} {
    return $copy
  }
  return top
}

# INSTANCES
set handle [open $out/instances.tsv w]
puts $handle "name\tmaster\tx\ty\twidth\tstatus"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  puts $handle [join [list [plain [$inst getName]] [$master getName] {*}[centre $inst] [micron [$master getWidth]] \
    [$inst getPlacementStatus]] \t]
}
close $handle

# NETS
set handle [open $out/nets.tsv w]
puts $handle "net\twire\tfanout\tdriver\tmaster"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  set driver [plain [$net getName]]
  set master port
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [pin_name $iterm]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  puts $handle [join [list [plain [$net getName]] [wire_length $net] $loads $driver $master] \t]
}
close $handle

# REGISTER CLOCK PINS
set registers {}
set handle [open $out/registers.tsv w]
puts $handle "pin\tclock\tgroup\tkind\tearly\tlate\tmean"
foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match shaper_port* $master]} continue
    set kind [expr {$master in $memories ? "sram" : "register"}]
    lassign [edge_arrival $pin rise] early late mean
    puts $handle [join [list $name $clock [group_of [get_full_name $cell]] $kind $early $late $mean] \t]
    if {$clock eq "clk" && $kind eq "register"} {
      lappend registers [list $name $mean]
    }
  }
}
close $handle
if {![llength $registers]} {
  error "no clk registers at the top of $database"
}
set registers [lsort -real -index 1 $registers]
set earliest [lindex $registers 0 0]
set latest [lindex $registers end 0]

# CLOCK NETWORK
# Walked from each clock port through every cell whose output is in the clock network. A load ends a branch
# where no output of its cell is. The parity gives the edge that becomes the registers' rising edge.
proc inverting {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

set net_handle [open $out/clock_nets.tsv w]
puts $net_handle "net\tclock\tdriver\tmaster\tx\ty\tedge\tfanout\tpin_cap\twire_cap\ttotal_cap\twire"
set load_handle [open $out/clock_loads.tsv w]
puts $load_handle "net\tpin\tmaster\tx\ty\tkind\tpin_cap\tedge\tearly\tlate\tmean"
set walked 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      error "clock source [get_full_name $source] has no net"
    }
    set queue [list [list $net rise [get_full_name $source] port - -]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net edge driver master x y
      set sta_net [get_nets [string map {[ \\[ ] \\]} [plain [$net getName]]]]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set pin [sta_pin $iterm]
        set next {}
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [get_property [sta_pin $other] clocks]]} {
              set next $other
            }
          }
        }
        set load_edge $edge
        set kind sink
        if {$next ne ""} {
          set kind stage
          set out_edge [expr {[inverting $inst] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
          lappend queue [list [$next getNet] $out_edge [pin_name $next] [[$inst getMaster] getName] {*}[centre $inst]]
        }
        set port [get_property $pin liberty_port]
        set capacitance [expr {$port eq "" ? 0.0 : [get_property $port capacitance]}]
        puts $load_handle [join [list [plain [$net getName]] [pin_name $iterm] [[$inst getMaster] getName] {*}[centre $inst] \
          $kind [femto $capacitance] $load_edge {*}[edge_arrival $pin $load_edge]] \t]
      }
      puts $net_handle [join [list [plain [$net getName]] [get_name $clock] $driver $master $x $y $edge $loads \
        [femto [get_property $sta_net pin_capacitance]] [femto [get_property $sta_net wire_capacitance]] \
        [femto [get_property $sta_net capacitance]] [wire_length $net]] \t]
      incr walked
    }
  }
}
close $net_handle
close $load_handle
if {$walked < 2} {
  error "clock network of $database not found"
}

# CLOCK PATHS
# The launch clock path of each register, late and early. The latest and earliest top registers are added.
set handle [open $out/clock_paths.rpt w]
foreach name [lsort -unique [concat $traced [list $earliest $latest]]] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "register clock pin $name not found"
  }
  foreach side {max min} {
    puts $handle "clock_path $name $side"
    with_output_to_variable text {
      report_checks -path_delay $side -from $pin -format full_clock_expanded \
        -fields {input_pin slew cap fanout net} -digits 4
    }
    if {![string match *Startpoint* $text]} {
      error "no path from $name"
    }
    puts $handle $text
  }
}
close $handle

# SETUP PATHS
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
set paths [lmap entry [lrange $ranked 0 [expr {$path_count - 1}]] { lindex $entry 1 }]
if {![llength $paths]} {
  error "no setup paths in $database"
}
set list_handle [open $out/setup_paths.txt w]
set handle [open $out/setup_paths.rpt w]
foreach path $paths {
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  set slack [format %.4f [get_property $path slack]]
  puts $list_handle [join [list [get_full_name $from] [get_full_name $to] $slack] \t]
  puts $handle "path [get_full_name $from] [get_full_name $to] $slack"
  with_output_to_variable report {
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {input_pin slew cap fanout net} -digits 4
  }
  puts $handle $report
}
close $list_handle
close $handle

# PATHS TO NAMED ENDPOINTS
set handle [open $out/endpoint_paths.rpt w]
foreach name $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "endpoint $name not found"
  }
  set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    error "no setup path to $name"
  }
  set from [get_property $path startpoint]
  puts $handle "path [get_full_name $from] $name [format %.4f [get_property $path slack]]"
  with_output_to_variable report {
    report_checks -path_delay max -from $from -to $pin -format full_clock_expanded \
      -fields {input_pin slew cap fanout net} -digits 4
  }
  puts $handle $report
}
close $handle

# SUMMARY
set handle [open $out/summary.rpt w]
puts $handle "eco_timing corner $corner"
puts $handle "database $database"
puts $handle "spef $spef"
puts $handle "partition_view $port_liberty"
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  puts $handle "[expr {$side eq "max" ? "setup" : "hold"}]_wns [lindex [string trim $text] end]"
}
puts $handle "registers [llength $registers]"
puts $handle "earliest $earliest [lindex $registers 0 1]"
puts $handle "latest $latest [lindex $registers end 1]"
puts $handle "skew [format %.4f [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]]"
puts $handle "clock_nets $walked"
puts $handle "setup_paths [llength $paths]"
puts $handle end
close $handle
