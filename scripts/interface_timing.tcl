set corner $::env(INTERFACE_CORNER)
set level $::env(INTERFACE_LEVEL)
set report_path $::env(INTERFACE_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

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
foreach library $::env(INTERFACE_LIBERTY) {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $::env(INTERFACE_NETLIST)
link_design $level
read_spef $::env(INTERFACE_SPEF)

# Unread outputs (Q_N of the flops) carry no wire, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set names {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    lappend names [string map {\\ {}} $name]
  }
}
set bare 0
foreach name $names {
  set driver [get_pins -quiet $name]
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

# CONSTRAINTS
# Read as the timing views are written: without driving cells, with propagated clocks from a source
# latency of 0. Uncertainty is not part of a view's arcs, so it is set to 0 here.
set ::env(SDC_NO_DRIVING_CELL) 1
set ::clock_tree_built 1
read_sdc $::env(INTERFACE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock [all_clocks] {
  set_input_transition 0 [get_property $clock sources]
}

# The budgets count from a reference register's clock pin; the views count from the clock pin.
set requests {}
set handle [open $::env(INTERFACE_PORTS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line direction clock pattern
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  foreach port $ports {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
      set_input_transition 0 $port
    } else {
      set_output_delay 0 -clock $clock $port
      set_load 0 $port
    }
    lappend requests [list $direction $clock [get_full_name $port] $port]
  }
}
close $handle

# FIGURES
proc worst_slack {args} {
  set found {}
  foreach path [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    lappend found [get_property $path slack]
  }
  if {![llength $found]} {
    return ""
  }
  tcl::mathfunc::min {*}$found
}

proc arrival {args} {
  set paths [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex [get_property [lindex $paths 0] points] end] arrival
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  format %.5f $value
}

set report [open $report_path w]
puts $report "interface_timing level $level corner $corner"
puts $report "unannotated $bare of [llength $names]"

# SETUP AND HOLD
# A view's constraint is the data arrival less the capture clock's arrival, plus the register's own
# setup or hold, all with the derates applied. With the data launched at 0 and no uncertainty, that
# is the period less the setup slack, and the hold slack negated.
foreach request $requests {
  lassign $request direction clock name port
  if {$direction ne "input"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [worst_slack -${edge}_from $port -to [get_clocks $clock] -path_delay max]
    set hold [worst_slack -${edge}_from $port -to [get_clocks $clock] -path_delay min]
    if {$setup ne ""} {
      set setup [expr {$period - $setup}]
    }
    if {$hold ne ""} {
      set hold [expr {-$hold}]
    }
    puts $report "setup $name $clock $edge [figure $setup]"
    puts $report "hold $name $clock $edge [figure $hold]"
  }
}

# CLOCK TO OUTPUT
# These arcs are written without the derates, which the chip's session applies to them as to any
# other cell, so they are compared with arrivals timed without them.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach request $requests {
  lassign $request direction clock name port
  if {$direction ne "output"} {
    continue
  }
  foreach edge {rise fall} {
    set late [arrival -from [get_clocks $clock] -${edge}_to $port -path_delay max]
    set early [arrival -from [get_clocks $clock] -${edge}_to $port -path_delay min]
    puts $report "output_late $name $clock $edge [figure $late]"
    puts $report "output_early $name $clock $edge [figure $early]"
  }
}
puts $report end
close $report
