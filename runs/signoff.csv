name,figure,value
kru_slice,bench_dot_latency_cycles,36
kru_slice,bench_elements_per_cycle,16
kru_slice,bench_tile_elements,4096
kru_slice,cell_area_um2,4484.76
kru_slice,core_area_um2,13348.4
kru_slice,die_area_um2,13852.9
kru_slice,excepted_endpoints,0
kru_slice,exceptions,4
kru_slice,hold_slack_ns,0.010967
kru_slice,period_ns,1.25
kru_slice,power_mw,48.9713
kru_slice,setup_slack_ns,0.08595
kru_slice,synth_cells,26356
kru_slice,timed_endpoints,21182
kru_slice,wire_length_um,172629
kru_top,bench_dot_latency_cycles,36
kru_top,bench_elements_per_cycle,16
kru_top,bench_tile_elements,4096
kru_top,cell_area_um2,6267.26
kru_top,core_area_um2,136609
kru_top,die_area_um2,140024
kru_top,excepted_endpoints,1182
kru_top,exceptions,6
kru_top,hold_slack_ns,0.008161
kru_top,max_delays_ns,1.25
kru_top,period_ns,1.25
kru_top,power_mw,402.636
kru_top,setup_slack_ns,0.038771
kru_top,synth_cells,26909
kru_top,timed_endpoints,31411
kru_top,wire_length_um,510433
