name,figure,value
bf_port,bench_block_interval_cycles,6
bf_port,bench_cycles,6850
bf_port,bench_eb_slips,0
bf_port,bench_sample_errors,0
bf_port,bench_steady_from_ns,2684.2
bf_port,bench_steady_to_ns,5351.2
bf_port,cell_area_um2,3053.88
bf_port,core_area_um2,5536.9
bf_port,die_area_um2,5706.61
bf_port,excepted_endpoints,288
bf_port,exceptions,5
bf_port,hold_slack_ns,0.01252
bf_port,max_delays_ns,0.7
bf_port,period_ns,0.8889
bf_port,power_mw,8.93309
bf_port,setup_slack_ns,0.037934
bf_port,synth_cells,17334
bf_port,timed_endpoints,16426
bf_port,wire_length_um,123256
bf_top,bench_block_interval_cycles,6
bf_top,bench_cycles,6850
bf_top,bench_eb_slips,0
bf_top,bench_sample_errors,0
bf_top,bench_steady_from_ns,2684.2
bf_top,bench_steady_to_ns,5351.2
bf_top,cell_area_um2,5108.21
bf_top,core_area_um2,105544
bf_top,die_area_um2,106302
bf_top,excepted_endpoints,368
bf_top,exceptions,7
bf_top,hold_slack_ns,0.002214
bf_top,max_delays_ns,0.7
bf_top,period_ns,0.8889
bf_top,power_mw,244.127
bf_top,setup_slack_ns,0.015367
bf_top,synth_cells,27430
bf_top,timed_endpoints,32946
bf_top,wire_length_um,669319
