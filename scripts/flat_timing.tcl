set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_run $::env(FLAT_TOP)
set port_run $::env(FLAT_PORT)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $out
set started [clock milliseconds]

# LIBRARIES
# The SRAMs' fast view is characterised at -55 C, against -40 C for the cells.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach memory $memories {
    read_lef $sram_kit/lef/$memory.lef
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $sram_kit/lib/${memory}_$sram_corner.lib
}

# NETLISTS
# The partition stays a module of its own, so that each copy takes its own SPEF under its instance name.
read_verilog $port_run/layout/final.v
read_verilog $top_run/layout/final.v
if {[info commands read_lef] ne ""} {
  link_design -hier shaper_top
} else {
  link_design shaper_top
}
# The router's database gives each copy a module name of its own (shaper_port_u_port1 and so on).
set copies {}
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set copy [get_cells -quiet $name]
  if {[llength $copy] != 1 || ![string match shaper_port* [get_property $copy ref_name]]} {
    error "$name is no copy of shaper_port"
  }
  lappend copies $name
}

# PARASITICS
# They are read before the constraints, which choose the port budgets' reference register from the clock arrivals.
read_spef $top_run/parasitics/$corner.spef
foreach copy $copies {
  read_spef -path $copy $port_run/parasitics/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/shaper_top.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
write_sdc -no_timestamp $out/effective.sdc
set loaded [expr {([clock milliseconds] - $started) / 1000.0}]

# SLACK
proc endpoints {side args} {
  find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

proc violations {side args} {
  set count 0
  set total 0.0
  foreach end [endpoints $side {*}$args] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  list $count $total
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set found {}
  foreach path $paths {
    lappend found [get_property $path slack]
  }
  if {![llength $found]} {
    return none
  }
  format %.4f [tcl::mathfunc::min {*}$found]
}

set summary [open $out/summary.rpt w]
puts $summary "flat_timing mode $mode corner $corner"
puts $summary "inputs top $top_run port $port_run copies [llength $copies]"

foreach {side check} {max setup min hold} {
  lassign [violations $side] count total
  puts $summary [format "%s wns %s tns %.4f violations %d" $check [worst $side] $total $count]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$check.rpt
}

# PARTITION BOUNDARY
set into {}
set from {}
foreach copy $copies {
  lappend into {*}[get_pins -filter "direction == input" $copy/*]
  lappend from {*}[get_pins -filter "direction == output" $copy/*]
}
foreach {side check} {max setup min hold} {
  set line "boundary $check"
  foreach {direction pins} [list into $into from $from] {
    lassign [violations $side -through $pins] count total
    append line [format " %s %s %d" $direction [worst $side -through $pins] $count]
    report_checks -path_delay $side -through $pins -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > $out/boundary_${direction}_$check.rpt
  }
  puts $summary $line
}

# TOP PORTS
# The port budgets count from the register nearest the mean clock arrival, and here that mean takes in the
# partitions' registers too. Port paths are therefore listed apart from the rest.
foreach {side check} {max setup min hold} {
  puts $summary [format "ports %s in %s out %s" $check \
    [worst $side -from [all_inputs -no_clocks]] [worst $side -to [all_outputs]]]
}

# ANNOTATION
# Unread outputs (Q_N of the flops, unused SRAM words) carry no wire, so only drivers with a load count.
# Names are looked up in a table of every output pin, since a pattern search for each is slow in openroad.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set names {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    lappend names [string map {\\ {}} $name]
  }
}
set bare 0
if {[llength $names]} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    dict set drivers [get_full_name $pin] $pin
  }
  foreach name $names {
    if {[dict exists $drivers $name]} {
      set driver [dict get $drivers $name]
    } else {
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
}
puts $summary "unannotated $bare of [llength $names]"

# CLOCK TREE
source [file dirname [info script]]/clock_tree.tcl

# CLOCK SLEW
source [file dirname [info script]]/clock_slew.tcl

puts $summary [format "seconds load %.1f total %.1f" $loaded [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $summary end
close $summary
