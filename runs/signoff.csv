name,figure,value
shaper_port,bench_latency_max_cycles,10
shaper_port,bench_latency_min_cycles,10
shaper_port,bench_port_desc_per_kcycle,1000
shaper_port,bench_power_window_end_ns,575310
shaper_port,bench_power_window_start_ns,530310
shaper_port,cell_area_um2,713442
shaper_port,core_area_um2,1.87307e+06
shaper_port,die_area_um2,1.89685e+06
shaper_port,excepted_endpoints,0
shaper_port,exceptions,9
shaper_port,hold_slack_ns,0.051193
shaper_port,period_ns,7.5
shaper_port,power_mw,15.7061
shaper_port,setup_slack_ns,0.874948
shaper_port,synth_cells,31847
shaper_port,timed_endpoints,46191
shaper_port,wire_length_um,2.18234e+06
shaper_top,bench_latency_max_cycles,10
shaper_top,bench_latency_min_cycles,10
shaper_top,bench_port_desc_per_kcycle,1000
shaper_top,bench_power_window_end_ns,575310
shaper_top,bench_power_window_start_ns,530310
shaper_top,cell_area_um2,378482
shaper_top,core_area_um2,9.5443e+06
shaper_top,die_area_um2,1.00054e+07
shaper_top,excepted_endpoints,1710
shaper_top,exceptions,15
shaper_top,hold_slack_ns,0.084267
shaper_top,latency_spread_cycles,0
shaper_top,max_delays_ns,7.5
shaper_top,period_ns,7.5
shaper_top,power_mw,79.8779
shaper_top,setup_slack_ns,0.793519
shaper_top,synth_cells,9520
shaper_top,timed_endpoints,25425
shaper_top,wire_length_um,2.66834e+06
