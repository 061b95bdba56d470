name,figure,value
bf_port,bench_block_interval_cycles,6
bf_port,bench_blocks_checked,500
bf_port,bench_cycles,6898
bf_port,bench_eb_fill_high_0,6
bf_port,bench_eb_fill_high_1,6
bf_port,bench_eb_fill_high_2,7
bf_port,bench_eb_fill_high_3,7
bf_port,bench_eb_fill_high_4,7
bf_port,bench_eb_fill_high_5,7
bf_port,bench_eb_fill_high_6,7
bf_port,bench_eb_fill_high_7,6
bf_port,bench_eb_fill_low_0,5
bf_port,bench_eb_fill_low_1,5
bf_port,bench_eb_fill_low_2,6
bf_port,bench_eb_fill_low_3,6
bf_port,bench_eb_fill_low_4,6
bf_port,bench_eb_fill_low_5,6
bf_port,bench_eb_fill_low_6,6
bf_port,bench_eb_fill_low_7,5
bf_port,bench_eb_slips,0
bf_port,bench_eb_slips_0,0
bf_port,bench_eb_slips_1,0
bf_port,bench_eb_slips_2,0
bf_port,bench_eb_slips_3,0
bf_port,bench_eb_slips_4,0
bf_port,bench_eb_slips_5,0
bf_port,bench_eb_slips_6,0
bf_port,bench_eb_slips_7,0
bf_port,bench_misaligned_blocks,0
bf_port,bench_sample_errors,0
bf_port,bench_samples_checked,128000
bf_port,bench_steady_from_ns,2684.2
bf_port,bench_steady_to_ns,5351.2
bf_port,bench_sustained_cycles,3000
bf_port,bench_wander_amplitude_ps_0,888.9
bf_port,bench_wander_amplitude_ps_1,888.9
bf_port,bench_wander_amplitude_ps_2,888.9
bf_port,bench_wander_amplitude_ps_3,888.9
bf_port,bench_wander_amplitude_ps_4,888.9
bf_port,bench_wander_amplitude_ps_5,888.9
bf_port,bench_wander_amplitude_ps_6,888.9
bf_port,bench_wander_amplitude_ps_7,888.9
bf_port,bench_wander_rate_ppm_0,1800
bf_port,bench_wander_rate_ppm_1,3065
bf_port,bench_wander_rate_ppm_2,2600
bf_port,bench_wander_rate_ppm_3,2432
bf_port,bench_wander_rate_ppm_4,3400
bf_port,bench_wander_rate_ppm_5,2853
bf_port,bench_wander_rate_ppm_6,4200
bf_port,bench_wander_rate_ppm_7,2795
bf_port,bench_wander_reached_ps_0,888.7
bf_port,bench_wander_reached_ps_1,888.6
bf_port,bench_wander_reached_ps_2,888.7
bf_port,bench_wander_reached_ps_3,888.8
bf_port,bench_wander_reached_ps_4,888.7
bf_port,bench_wander_reached_ps_5,888.6
bf_port,bench_wander_reached_ps_6,888.7
bf_port,bench_wander_reached_ps_7,888.8
bf_port,bench_wander_start_ps_0,35.6
bf_port,bench_wander_start_ps_1,359.1
bf_port,bench_wander_start_ps_2,624.9
bf_port,bench_wander_start_ps_3,960
bf_port,bench_wander_start_ps_4,540.5
bf_port,bench_wander_start_ps_5,492.5
bf_port,bench_wander_start_ps_6,798.2
bf_port,bench_wander_start_ps_7,565.3
bf_port,cell_area_um2,2972.93
bf_port,core_area_um2,5175.08
bf_port,die_area_um2,5340.95
bf_port,excepted_endpoints,290
bf_port,exceptions,7
bf_port,hold_slack_ns,0.00894
bf_port,max_delays_ns,0.7
bf_port,period_ns,0.8889
bf_port,power_mw,8.87432
bf_port,setup_slack_ns,0.080733
bf_port,synth_cells,17334
bf_port,timed_endpoints,16471
bf_port,wire_length_um,117911
bf_top,bench_block_interval_cycles,6
bf_top,bench_blocks_checked,500
bf_top,bench_cycles,6898
bf_top,bench_eb_fill_high_0,6
bf_top,bench_eb_fill_high_1,6
bf_top,bench_eb_fill_high_2,7
bf_top,bench_eb_fill_high_3,7
bf_top,bench_eb_fill_high_4,7
bf_top,bench_eb_fill_high_5,7
bf_top,bench_eb_fill_high_6,7
bf_top,bench_eb_fill_high_7,6
bf_top,bench_eb_fill_low_0,5
bf_top,bench_eb_fill_low_1,5
bf_top,bench_eb_fill_low_2,6
bf_top,bench_eb_fill_low_3,6
bf_top,bench_eb_fill_low_4,6
bf_top,bench_eb_fill_low_5,6
bf_top,bench_eb_fill_low_6,6
bf_top,bench_eb_fill_low_7,5
bf_top,bench_eb_slips,0
bf_top,bench_eb_slips_0,0
bf_top,bench_eb_slips_1,0
bf_top,bench_eb_slips_2,0
bf_top,bench_eb_slips_3,0
bf_top,bench_eb_slips_4,0
bf_top,bench_eb_slips_5,0
bf_top,bench_eb_slips_6,0
bf_top,bench_eb_slips_7,0
bf_top,bench_misaligned_blocks,0
bf_top,bench_sample_errors,0
bf_top,bench_samples_checked,128000
bf_top,bench_steady_from_ns,2684.2
bf_top,bench_steady_to_ns,5351.2
bf_top,bench_sustained_cycles,3000
bf_top,bench_wander_amplitude_ps_0,888.9
bf_top,bench_wander_amplitude_ps_1,888.9
bf_top,bench_wander_amplitude_ps_2,888.9
bf_top,bench_wander_amplitude_ps_3,888.9
bf_top,bench_wander_amplitude_ps_4,888.9
bf_top,bench_wander_amplitude_ps_5,888.9
bf_top,bench_wander_amplitude_ps_6,888.9
bf_top,bench_wander_amplitude_ps_7,888.9
bf_top,bench_wander_rate_ppm_0,1800
bf_top,bench_wander_rate_ppm_1,3065
bf_top,bench_wander_rate_ppm_2,2600
bf_top,bench_wander_rate_ppm_3,2432
bf_top,bench_wander_rate_ppm_4,3400
bf_top,bench_wander_rate_ppm_5,2853
bf_top,bench_wander_rate_ppm_6,4200
bf_top,bench_wander_rate_ppm_7,2795
bf_top,bench_wander_reached_ps_0,888.7
bf_top,bench_wander_reached_ps_1,888.6
bf_top,bench_wander_reached_ps_2,888.7
bf_top,bench_wander_reached_ps_3,888.8
bf_top,bench_wander_reached_ps_4,888.7
bf_top,bench_wander_reached_ps_5,888.6
bf_top,bench_wander_reached_ps_6,888.7
bf_top,bench_wander_reached_ps_7,888.8
bf_top,bench_wander_start_ps_0,35.6
bf_top,bench_wander_start_ps_1,359.1
bf_top,bench_wander_start_ps_2,624.9
bf_top,bench_wander_start_ps_3,960
bf_top,bench_wander_start_ps_4,540.5
bf_top,bench_wander_start_ps_5,492.5
bf_top,bench_wander_start_ps_6,798.2
bf_top,bench_wander_start_ps_7,565.3
bf_top,cell_area_um2,4788.26
bf_top,core_area_um2,98977.9
bf_top,die_area_um2,99704.1
bf_top,excepted_endpoints,384
bf_top,exceptions,9
bf_top,hold_slack_ns,0.005709
bf_top,max_delays_ns,0.7
bf_top,period_ns,0.8889
bf_top,power_mw,243.791
bf_top,setup_slack_ns,0.022492
bf_top,synth_cells,27478
bf_top,timed_endpoints,32914
bf_top,wire_length_um,626525
