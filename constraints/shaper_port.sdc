# MODE
# Sign-off sets SIGNOFF_MODE for each of its modes. Synthesis and the layout flow leave it unset and get the
# functional clock with the test pins free, so that scan shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
set signoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]

# CORE CLOCK
switch -- $mode {
    func -
    mbist { set clk_period 7.5 }
    shift { set clk_period 50.0 }
    default { error "shaper_port.sdc: unknown mode $mode" }
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PINS BY MODE
if {$signoff_mode} {
    # Static test pins, held as the mode table of the interface note gives them
    switch -- $mode {
        func {
            set_case_analysis 0 [get_ports test_mode]
            set_case_analysis 0 [get_ports scan_en]
            set_case_analysis 0 [get_ports bist_mode]
        }
        mbist {
            set_case_analysis 0 [get_ports test_mode]
            set_case_analysis 0 [get_ports scan_en]
            set_case_analysis 1 [get_ports bist_mode]
        }
        shift {
            set_case_analysis 1 [get_ports test_mode]
            set_case_analysis 1 [get_ports scan_en]
            set_case_analysis 0 [get_ports bist_mode]
        }
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The partition's timing views are written with SDC_NO_DRIVING_CELL set, because the view writer counts
# the driving cell into every arc and would hide hold at the top.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW AND FANOUT
# Derived in the floorplan note, "Slew and fanout limits". Repair then buffers long nets at the slow
# corner rather than leaving slow edges for the next stage to absorb.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.15 [all_clocks]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PARTITION PINS
# Every data pin of the partition meets a flop right behind it, so its own share of a crossing is a
# buffer and a setup time. The top keeps 60% of the cycle (4.5 ns) for its register, the channel wire
# and the repeaters that reach the far partition column.
set top_share [expr {0.6 * $clk_period}]
set data_inputs [get_ports {desc_valid desc_leaf* desc_len* desc_retry cfg_valid cfg_data* time_now* time_age bist_start scan_in*}]
set data_outputs [get_ports {desc_ready res_* cfg_rvalid cfg_rdata* busy bist_done bist_fail scan_out*}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET AND STATIC TEST PINS
# rst_n comes from the top's core reset synchronizer, and scan_en reaches every scan flop and clock
# gate. Both fan out to the whole partition, so the top gets only 40% of the cycle (3.0 ns) here.
set fanout_inputs [get_ports {rst_n test_mode scan_en bist_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $fanout_inputs
set_input_delay {*}$outside -min 0.0 $fanout_inputs
