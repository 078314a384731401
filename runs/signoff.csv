name,figure,value
rdu_tile,bench_cycles,3312
rdu_tile,bench_element_updates_per_cycle,1024
rdu_tile,bench_step_latency_cycles,13
rdu_tile,bench_window_end_ns,3063
rdu_tile,bench_window_start_ns,2107
rdu_tile,cell_area_um2,3762.57
rdu_tile,core_area_um2,7610.24
rdu_tile,die_area_um2,7991.76
rdu_tile,excepted_endpoints,0
rdu_tile,exceptions,2
rdu_tile,hold_slack_ns,0.004884
rdu_tile,period_ns,0.943
rdu_tile,power_mw,14.8893
rdu_tile,setup_slack_ns,0.016363
rdu_tile,synth_cells,20235
rdu_tile,timed_endpoints,20398
rdu_tile,wire_length_um,151559
rdu_top,bench_cycles,3312
rdu_top,bench_element_updates_per_cycle,1024
rdu_top,bench_step_latency_cycles,13
rdu_top,bench_window_end_ns,3063
rdu_top,bench_window_start_ns,2107
rdu_top,cell_area_um2,4804.72
rdu_top,core_area_um2,191707
rdu_top,die_area_um2,193604
rdu_top,excepted_endpoints,224
rdu_top,exceptions,14
rdu_top,hold_slack_ns,0.001651
rdu_top,max_delays_ns,0.943
rdu_top,period_ns,0.943
rdu_top,power_mw,405.768
rdu_top,setup_slack_ns,0.007432
rdu_top,synth_cells,17694
rdu_top,timed_endpoints,45446
rdu_top,wire_length_um,314884
