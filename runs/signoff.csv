name,figure,value
kru_slice,bench_dot_latency_cycles,36
kru_slice,bench_elements_per_cycle,16
kru_slice,bench_sram_read_cycles,1
kru_slice,bench_tile_elements,4096
kru_slice,cell_area_um2,4536.86
kru_slice,core_area_um2,13348.4
kru_slice,die_area_um2,13852.9
kru_slice,excepted_endpoints,0
kru_slice,exceptions,3
kru_slice,hold_slack_ns,0.010697
kru_slice,period_ns,1.25
kru_slice,power_mw,48.9308
kru_slice,setup_slack_ns,0.06014
kru_slice,synth_cells,26356
kru_slice,timed_endpoints,26109
kru_slice,wire_length_um,173398
kru_slice_900,bench_dot_latency_cycles,37
kru_slice_900,bench_elements_per_cycle,16
kru_slice_900,bench_sram_read_cycles,1
kru_slice_900,bench_tile_elements,4096
kru_slice_900,cell_area_um2,4522.15
kru_slice_900,core_area_um2,13348.4
kru_slice_900,die_area_um2,13852.9
kru_slice_900,excepted_endpoints,0
kru_slice_900,exceptions,3
kru_slice_900,hold_slack_ns,0.010994
kru_slice_900,period_ns,1.111
kru_slice_900,power_mw,55.0866
kru_slice_900,setup_slack_ns,0.077039
kru_slice_900,synth_cells,27093
kru_slice_900,timed_endpoints,26109
kru_slice_900,wire_length_um,167893
kru_top,bench_dot_latency_cycles,36
kru_top,bench_elements_per_cycle,16
kru_top,bench_sram_read_cycles,1
kru_top,bench_tile_elements,4096
kru_top,cell_area_um2,6578.99
kru_top,core_area_um2,136609
kru_top,die_area_um2,140024
kru_top,excepted_endpoints,32
kru_top,exceptions,5
kru_top,hold_slack_ns,0.010026
kru_top,max_delays_ns,1.25
kru_top,period_ns,1.25
kru_top,power_mw,402.331
kru_top,setup_slack_ns,0.040618
kru_top,synth_cells,26903
kru_top,timed_endpoints,38448
kru_top,wire_length_um,503533
kru_top_900,bench_dot_latency_cycles,37
kru_top_900,bench_elements_per_cycle,16
kru_top_900,bench_sram_read_cycles,1
kru_top_900,bench_tile_elements,4096
kru_top_900,cell_area_um2,7620.7
kru_top_900,core_area_um2,136609
kru_top_900,die_area_um2,140024
kru_top_900,excepted_endpoints,44
kru_top_900,exceptions,5
kru_top_900,hold_slack_ns,0.008311
kru_top_900,max_delays_ns,1.111
kru_top_900,period_ns,1.111
kru_top_900,power_mw,452.891
kru_top_900,setup_slack_ns,0.02997
kru_top_900,synth_cells,28792
kru_top_900,timed_endpoints,50160
kru_top_900,wire_length_um,564373
kru_top_eco,bench_dot_latency_cycles,36
kru_top_eco,bench_elements_per_cycle,16
kru_top_eco,bench_sram_read_cycles,1
kru_top_eco,bench_tile_elements,4096
kru_top_eco,cell_area_um2,6234.07
kru_top_eco,core_area_um2,136609
kru_top_eco,die_area_um2,140024
kru_top_eco,excepted_endpoints,32
kru_top_eco,exceptions,5
kru_top_eco,hold_slack_ns,0.010206
kru_top_eco,max_delays_ns,1.25
kru_top_eco,period_ns,1.25
kru_top_eco,power_mw,402.163
kru_top_eco,setup_slack_ns,0.01969
kru_top_eco,synth_cells,26890
kru_top_eco,timed_endpoints,38450
kru_top_eco,wire_length_um,501532
