# MODE
# Sign-off sets SIGNOFF_MODE for each of its modes. Synthesis and the layout flow leave it unset and get the
# functional clocks with the test pins free, so that scan shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
set signoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]

# In shift every pin is driven and read by the tester, so every budget is half of its clock's period.
switch -- $mode {
    func -
    mbist {
        set clk_period 7.5
        set mclk_period 20.0
        set descriptor_in 3.6
        set result_out 4.0
        set register_in 10.0
        set register_out 10.0
    }
    shift {
        set clk_period 50.0
        set mclk_period 50.0
        set descriptor_in 25.0
        set result_out 25.0
        set register_in 25.0
        set register_out 25.0
    }
    default { error "shaper_top.sdc: unknown mode $mode" }
}

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MANAGEMENT CLOCK
create_clock -name mclk -period $mclk_period [get_ports mclk]
set_clock_uncertainty -setup 0.24 [get_clocks mclk]
set_clock_uncertainty -hold 0.05 [get_clocks mclk]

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
} else {
    # test_mode is static in every mode and only bypasses the resets in shift, where they are constant.
    # Left free, its path into every reset pin is buffered across the die as if it toggled each cycle.
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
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
set core [at_mean_arrival clk]
set management [at_mean_arrival mclk]

# DESCRIPTOR INTERFACE
set_input_delay {*}$core -max $descriptor_in [get_ports {desc_valid* desc_leaf* desc_len* desc_retry*}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid* desc_leaf* desc_len* desc_retry*}]
set_output_delay {*}$core -max $result_out [get_ports desc_ready*]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready*]

# RESULT INTERFACE
set_output_delay {*}$core -max $result_out [get_ports res_*]
set_output_delay {*}$core -min 0.0 [get_ports res_*]

# REGISTER PORT
set_input_delay {*}$management -max $register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$management -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$management -max $register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$management -min 0.0 [get_ports {reg_ack reg_rdata*}]

# TEST AND BIST PINS
# Test and BIST pins have no budget of their own. They get half of their clock's period,
# and chain 4, which holds the mclk flops, is timed on mclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {$clk_period / 2}] [concat $core_scan_in [get_ports bist_start]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports bist_start]]
set_output_delay {*}$core -max [expr {$clk_period / 2}] [concat $core_scan_out [get_ports {bist_done bist_fail}]]
set_output_delay {*}$core -min 0.0 [concat $core_scan_out [get_ports {bist_done bist_fail}]]
set_input_delay {*}$management -max [expr {$mclk_period / 2}] [get_ports {scan_in[4]}]
set_input_delay {*}$management -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$management -max [expr {$mclk_period / 2}] [get_ports {scan_out[4]}]
set_output_delay {*}$management -min 0.0 [get_ports {scan_out[4]}]

# The static pins are timed only outside sign-off, where no case analysis holds them. The tester sets
# them long before the clock runs, and they reach the reset and scan enable of every partition, so they
# get 10% of the cycle.
set_input_delay {*}$core -max [expr {$clk_period / 10}] [get_ports {test_mode scan_en bist_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en bist_mode}]

# RESETS
# rst_n and mrst_n are asserted asynchronously and reach only the clear pins of their two-flop
# synchronizers. Bound that wire to one functional core period in every mode, and drop removal, which
# the synchronizers make harmless.
set crossing_bound 7.5
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n mrst_n}]
set_false_path -hold -from [get_ports {rst_n mrst_n}]

# CLOCK CROSSING
# clk and mclk are asynchronous. reg_req and the core's done flag cross as levels through sync_2ff, and
# the address, write flag, write data and read data holding registers are read only while those levels
# say that they are stable. Bound every path between the domains to one core period, which keeps the
# holding registers' skew below the two synchronizer stages, and drop the hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mclk]
