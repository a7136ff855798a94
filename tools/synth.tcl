set options [dict create blackbox "" parameter "" view "" threads 4 late_derate ""]
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} {
        error "synth.tcl: expected name=value, got '$word'"
    }
    dict set options [string range $word 0 $split-1] [string range $word $split+1 end]
}
foreach name {top out sdc files resets} {
    if {![dict exists $options $name]} {
        error "synth.tcl: $name= is missing"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
# The standard cells come first, because the first library sets the units, and the SRAMs last.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[dict get $options view] ne ""} {
    read_liberty [dict get $options view]
}
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the library is used, which doubles the wire estimate.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# CELLS
# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair.
set_dont_use -quiet {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_IOPad*
}

# The library bars the clock gate that the clock_gate wrapper instantiates. Nothing else infers it.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# SETTINGS
set_thread_count [dict get $options threads]
set_design_rules -same_polarity
set_reset_inputs [dict get $options resets]

# Sign-off compares the layout with the RTL register by register, and that check can't follow
# registers that are joined or dropped for being constant or equal from reset on.
set_register_policy keep
set_keep_registers

# DESIGN
set rtl_options [list -top $top]
if {[dict get $options blackbox] ne ""} {
    lappend rtl_options -blackbox [dict get $options blackbox]
}
if {[dict get $options parameter] ne ""} {
    lappend rtl_options -parameter [dict get $options parameter]
}
read_rtl {*}$rtl_options {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Extra late derate for synthesis only, where the estimate misses wire that layout adds. The top's
# counter adders and long strip crossings lost 1 to 2 ns between this estimate and placement.
if {[dict get $options late_derate] ne ""} {
    set_timing_derate -late [dict get $options late_derate]
}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv

set box [dict get $options blackbox]
set total 0
set buffers 0
set inverters 0
set ties 0
set flops 0
set gates 0
set macros 0
set blocks 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $box} {
        incr blocks
        continue
    }
    set cell_area [get_property $cell area]
    incr total
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[string match sg13g2_df* $master]} {
        incr flops
    } elseif {[string match sg13g2_*lgcp* $master]} {
        incr gates
    }
    if {[get_property $cell is_inverter]} {
        incr inverters
    }
}
set logic [expr {$total - $buffers - $ties}]
set file [open $out/stats.txt w]
puts $file "design $top"
puts $file "rtl_options $rtl_options"
puts $file "cells $total"
puts $file "logic_cells $logic"
puts $file "buffers $buffers"
puts $file "inverters $inverters"
puts $file "ties $ties"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "macros $macros"
puts $file "black_boxes $blocks"
puts $file "black_box_view [dict get $options view]"
puts $file [format "area_um2 %.1f" $area]
puts $file [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file "setup_wns_ns [worst_slack -max]"
puts $file "setup_tns_ns [total_negative_slack -max]"
close $file
