# TRIAL REPORT
# A trial's placed or globally routed top in func mode, one corner a session: the worst slack, and
# the worst setup into the OAM strips' reply and capture registers with the path in full.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TRIAL_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set report [open $::env(REPORTS_DIR)/${stage}_trial_$corner.txt w]
puts $report "stage $stage corner $corner mode func"
puts $report [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $report [format "hold_wns_ns %.3f" [worst_slack -min]]

# READ COMPARE AND REPLY SELECT
set reply_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^g_oam\[[0-3]\]\.u_oam\.(access_read_data|capture_[a-z]+)} $name] } {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if { [llength $pin] } { lappend reply_pins $pin }
  }
}
if { [llength $reply_pins] < 128 } {
  error "trial report: only [llength $reply_pins] reply and capture data pins"
}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -to $reply_pins -group_path_count 1] 0]
  puts $report [format "reply_%s_slack_ns %.3f endpoint %s" $side [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_trial_$corner.txt]
report_checks -path_delay max -to $reply_pins -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/${stage}_trial_${corner}_reply_path.txt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/${stage}_trial_${corner}_reply_path.txt
