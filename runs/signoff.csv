name,figure,value
kru_slice,bench_dot_latency_cycles,36
kru_slice,bench_elements_per_cycle,16
kru_slice,bench_sram_read_cycles,1
kru_slice,bench_tile_elements,4096
kru_slice,cell_area_um2,4497.22
kru_slice,core_area_um2,13348.4
kru_slice,die_area_um2,13852.9
kru_slice,excepted_endpoints,0
kru_slice,exceptions,3
kru_slice,hold_slack_ns,0.010886
kru_slice,period_ns,1.25
kru_slice,power_mw,48.8708
kru_slice,setup_slack_ns,0.064052
kru_slice,synth_cells,26356
kru_slice,timed_endpoints,26109
kru_slice,wire_length_um,172658
kru_top,bench_dot_latency_cycles,36
kru_top,bench_elements_per_cycle,16
kru_top,bench_sram_read_cycles,1
kru_top,bench_tile_elements,4096
kru_top,cell_area_um2,6311.11
kru_top,core_area_um2,136609
kru_top,die_area_um2,140024
kru_top,excepted_endpoints,32
kru_top,exceptions,5
kru_top,hold_slack_ns,0.011368
kru_top,max_delays_ns,1.25
kru_top,period_ns,1.25
kru_top,power_mw,401.682
kru_top,setup_slack_ns,0.041607
kru_top,synth_cells,26879
kru_top,timed_endpoints,38440
kru_top,wire_length_um,496952
