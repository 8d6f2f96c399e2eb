name,figure,value
iqc_lane,bench_chunk_bad,0
iqc_lane,bench_cycles,10282
iqc_lane,bench_delivered_fraction_tables,1
iqc_lane,bench_drop_bad,0
iqc_lane,bench_drop_nobuf,117
iqc_lane,bench_drops_lane0,0
iqc_lane,bench_drops_lane1,0
iqc_lane,bench_drops_lane2,0
iqc_lane,bench_drops_lane3,0
iqc_lane,bench_fifo_fill_chunk_bad,71
iqc_lane,bench_idle_end_ns,9811.5
iqc_lane,bench_idle_start_ns,8811.5
iqc_lane,bench_lane_samples_per_cycle,1
iqc_lane,bench_lane_samples_per_cycle_b,1
iqc_lane,bench_lane_samples_per_cycle_b_half_window,1
iqc_lane,bench_lane_samples_per_cycle_half_window,1
iqc_lane,bench_lane_samples_per_cycle_lowlevel,1
iqc_lane,bench_lane_samples_per_cycle_lowlevel_half_window,1
iqc_lane,bench_load_end_ns,5981.5
iqc_lane,bench_load_start_ns,1811.5
iqc_lane,bench_recovery_all_ns,2132.1
iqc_lane,bench_recovery_core_ns,1040.9
iqc_lane,bench_recovery_eth_ns,1963.3
iqc_lane,bench_recovery_idle_lane_ns,500
iqc_lane,bench_recovery_ring_ns,2091.5
iqc_lane,bench_recovery_sample_ns,922
iqc_lane,bench_switch_a_to_b_ns,1122.2
iqc_lane,bench_switch_b_to_a_ns,796
iqc_lane,cell_area_um2,5124.58
iqc_lane,core_area_um2,8506.88
iqc_lane,die_area_um2,8933.9
iqc_lane,excepted_endpoints,5026
iqc_lane,exceptions,14
iqc_lane,hold_slack_ns,0.010058
iqc_lane,max_delays_ns,12.373
iqc_lane,period_ns,1
iqc_lane,power_mw,6.7894
iqc_lane,setup_slack_ns,0.053855
iqc_lane,synth_cells,26706
iqc_lane,timed_endpoints,46866
iqc_lane,wire_length_um,155927
iqc_top,bench_chunk_bad,0
iqc_top,bench_cycles,10282
iqc_top,bench_delivered_fraction_tables,1
iqc_top,bench_drop_bad,0
iqc_top,bench_drop_nobuf,117
iqc_top,bench_drops_lane0,0
iqc_top,bench_drops_lane1,0
iqc_top,bench_drops_lane2,0
iqc_top,bench_drops_lane3,0
iqc_top,bench_fifo_fill_chunk_bad,71
iqc_top,bench_idle_end_ns,9811.5
iqc_top,bench_idle_start_ns,8811.5
iqc_top,bench_lane_samples_per_cycle,1
iqc_top,bench_lane_samples_per_cycle_b,1
iqc_top,bench_lane_samples_per_cycle_b_half_window,1
iqc_top,bench_lane_samples_per_cycle_half_window,1
iqc_top,bench_lane_samples_per_cycle_lowlevel,1
iqc_top,bench_lane_samples_per_cycle_lowlevel_half_window,1
iqc_top,bench_load_end_ns,5981.5
iqc_top,bench_load_start_ns,1811.5
iqc_top,bench_recovery_all_ns,2132.1
iqc_top,bench_recovery_core_ns,1040.9
iqc_top,bench_recovery_eth_ns,1963.3
iqc_top,bench_recovery_idle_lane_ns,500
iqc_top,bench_recovery_ring_ns,2091.5
iqc_top,bench_recovery_sample_ns,922
iqc_top,bench_switch_a_to_b_ns,1122.2
iqc_top,bench_switch_b_to_a_ns,796
iqc_top,cell_area_um2,16903.6
iqc_top,core_area_um2,102020
iqc_top,die_area_um2,104822
iqc_top,excepted_endpoints,3132
iqc_top,exceptions,17
iqc_top,hold_slack_ns,0.004301
iqc_top,max_delays_ns,14.933
iqc_top,period_ns,1
iqc_top,power_mw,116.61
iqc_top,setup_slack_ns,0.080024
iqc_top,synth_cells,75080
iqc_top,timed_endpoints,119817
iqc_top,wire_length_um,1.0102e+06
