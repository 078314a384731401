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
rdu_tile,power_mw,4.67329
rdu_tile,setup_slack_ns,0.016363
rdu_tile,synth_cells,20235
rdu_tile,timed_endpoints,20398
rdu_tile,wire_length_um,151559
