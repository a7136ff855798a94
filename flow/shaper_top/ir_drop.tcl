# STATIC IR DROP
# Each rail is fed at its six taps alone, at the typical corner. The top's own
# cells take their power at the default activity, several times the workload
# estimate. The partitions' timing views carry no power, so each copy is given
# its full-load power, which enters at its TopMetal1 supply pins.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set port_watts [expr {$::env(PORT_POWER_MW) / 1000.0}]
set ports 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "shaper_port" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $port_watts
    incr ports
  }
}
report_power > $::env(REPORTS_DIR)/6_ir_power.txt

# TAPS
set taps_file [open $::env(REPORTS_DIR)/supply_taps.txt]
set taps [split [string trim [read $taps_file]] \n]
close $taps_file

set report [open $::env(REPORTS_DIR)/6_ir_drop.txt w]
puts $report "corner typ, partitions $ports x $::env(PORT_POWER_MW) mW, sources the taps in supply_taps.txt"
foreach net {VDD VSS} volts {1.2 0.0} {
  set sources $::env(OBJECTS_DIR)/$net.vsrc
  set file [open $sources w]
  set count 0
  foreach tap $taps {
    lassign $tap name edge layer x y size
    if { $name == $net } {
      puts $file "$x, $y, $size, $volts"
      incr count
    }
  }
  close $file
  if { $count != 6 } {
    utl::error FLW 580 "$net has $count taps, not 6."
  }

  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $::env(REPORTS_DIR)/6_ir_$net.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # Worst pin of the rail, from the voltage of every instance pin
  set file [open $voltages]
  gets $file
  set worst 0.0
  set place ""
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if { $drop > $worst } {
      set worst $drop
      set place [lrange $fields 0 4]
    }
  }
  close $file
  puts $report [format "%s worst_drop_mv %.2f worst_drop_pct %.3f at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / 1.2}] [join $place " "]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_ir_drop.txt]
