name,figure,value
shaper_port,bench_latency_max_cycles,10
shaper_port,bench_latency_min_cycles,10
shaper_port,bench_port_desc_per_kcycle,1000
shaper_port,bench_power_window_end_ns,575310
shaper_port,bench_power_window_start_ns,530310
shaper_port,cell_area_um2,715666
shaper_port,core_area_um2,1.87307e+06
shaper_port,die_area_um2,1.89685e+06
shaper_port,excepted_endpoints,0
shaper_port,exceptions,9
shaper_port,hold_slack_ns,0.067402
shaper_port,period_ns,7.5
shaper_port,power_mw,12.9329
shaper_port,setup_slack_ns,0.653747
shaper_port,synth_cells,31813
shaper_port,timed_endpoints,46059
shaper_port,wire_length_um,2.22568e+06
