name,figure,value
hampi_pna,bench_block_cycles,8192
hampi_pna,bench_samples_dropped,0
hampi_pna,bench_transform_window_cycles,7820
hampi_pna,cell_area_um2,518345
hampi_pna,core_area_um2,7.12195e+06
hampi_pna,die_area_um2,7.2352e+06
hampi_pna,excepted_endpoints,26592
hampi_pna,exceptions,9
hampi_pna,hold_slack_ns,0.028925
hampi_pna,max_delays_ns,68.3105
hampi_pna,period_ns,12.207
hampi_pna,power_mw,100.957
hampi_pna,setup_slack_ns,1.21631
hampi_pna,synth_cells,35674
hampi_pna,timed_endpoints,55875
hampi_pna,wire_length_um,2.5808e+06
hampi_pna_compact,bench_block_cycles,8192
hampi_pna_compact,bench_samples_dropped,0
hampi_pna_compact,bench_transform_window_cycles,7820
hampi_pna_compact,cell_area_um2,541169
hampi_pna_compact,core_area_um2,4.59567e+06
hampi_pna_compact,die_area_um2,4.6844e+06
hampi_pna_compact,excepted_endpoints,27348
hampi_pna_compact,exceptions,9
hampi_pna_compact,hold_slack_ns,0.037028
hampi_pna_compact,max_delays_ns,68.3105
hampi_pna_compact,period_ns,12.207
hampi_pna_compact,power_mw,104.052
hampi_pna_compact,setup_slack_ns,0.939842
hampi_pna_compact,synth_cells,35674
hampi_pna_compact,timed_endpoints,56907
hampi_pna_compact,wire_length_um,2.69727e+06
hampi_pna_compact_m1,bench_block_cycles,8192
hampi_pna_compact_m1,bench_samples_dropped,0
hampi_pna_compact_m1,bench_transform_window_cycles,7820
hampi_pna_compact_m1,cell_area_um2,541169
hampi_pna_compact_m1,core_area_um2,4.59567e+06
hampi_pna_compact_m1,die_area_um2,4.6844e+06
hampi_pna_compact_m1,excepted_endpoints,27360
hampi_pna_compact_m1,exceptions,9
hampi_pna_compact_m1,hold_slack_ns,0.036582
hampi_pna_compact_m1,max_delays_ns,68.3105
hampi_pna_compact_m1,period_ns,12.207
hampi_pna_compact_m1,power_mw,104.06
hampi_pna_compact_m1,setup_slack_ns,0.274404
hampi_pna_compact_m1,synth_cells,35504
hampi_pna_compact_m1,timed_endpoints,56921
hampi_pna_compact_m1,wire_length_um,2.70319e+06
hampi_pna_eco,bench_block_cycles,8192
hampi_pna_eco,bench_samples_dropped,0
hampi_pna_eco,bench_transform_window_cycles,7820
hampi_pna_eco,cell_area_um2,518530
hampi_pna_eco,core_area_um2,7.12195e+06
hampi_pna_eco,die_area_um2,7.2352e+06
hampi_pna_eco,eco_cells_changed,76
hampi_pna_eco,excepted_endpoints,26592
hampi_pna_eco,exceptions,9
hampi_pna_eco,hold_slack_ns,0.008925
hampi_pna_eco,max_delays_ns,68.3105
hampi_pna_eco,period_ns,12.207
hampi_pna_eco,power_mw,100.96
hampi_pna_eco,setup_slack_ns,1.22553
hampi_pna_eco,synth_cells,35674
hampi_pna_eco,timed_endpoints,55875
hampi_pna_eco,wire_length_um,2.57443e+06
hampi_pna_fast,bench_block_cycles,8192
hampi_pna_fast,bench_samples_dropped,0
hampi_pna_fast,bench_transform_window_cycles,7820
hampi_pna_fast,cell_area_um2,545675
hampi_pna_fast,core_area_um2,7.12195e+06
hampi_pna_fast,die_area_um2,7.2352e+06
hampi_pna_fast,excepted_endpoints,27348
hampi_pna_fast,exceptions,9
hampi_pna_fast,hold_slack_ns,0.041813
hampi_pna_fast,max_delays_ns,65.258
hampi_pna_fast,period_ns,10.172
hampi_pna_fast,power_mw,125.309
hampi_pna_fast,setup_slack_ns,0.565408
hampi_pna_fast,synth_cells,37719
hampi_pna_fast,timed_endpoints,56907
hampi_pna_fast,wire_length_um,2.68569e+06
hampi_pna_lp,bench_block_cycles,8192
hampi_pna_lp,bench_samples_dropped,0
hampi_pna_lp,bench_transform_window_cycles,7820
hampi_pna_lp,cell_area_um2,538001
hampi_pna_lp,core_area_um2,7.12195e+06
hampi_pna_lp,die_area_um2,7.2352e+06
hampi_pna_lp,excepted_endpoints,26688
hampi_pna_lp,exceptions,9
hampi_pna_lp,hold_slack_ns,0.049103
hampi_pna_lp,max_delays_ns,68.3105
hampi_pna_lp,period_ns,12.207
hampi_pna_lp,power_mw,69.7763
hampi_pna_lp,setup_slack_ns,1.34332
hampi_pna_lp,synth_cells,35770
hampi_pna_lp,timed_endpoints,56003
hampi_pna_lp,wire_length_um,2.65993e+06
hampi_pna_s4,bench_block_cycles,8192
hampi_pna_s4,bench_samples_dropped,0
hampi_pna_s4,bench_transform_window_cycles,3936
hampi_pna_s4,cell_area_um2,427350
hampi_pna_s4,core_area_um2,5.24585e+06
hampi_pna_s4,die_area_um2,5.34375e+06
hampi_pna_s4,excepted_endpoints,19100
hampi_pna_s4,exceptions,9
hampi_pna_s4,hold_slack_ns,0.042407
hampi_pna_s4,max_delays_ns,68.3105
hampi_pna_s4,period_ns,12.207
hampi_pna_s4,power_mw,55.5093
hampi_pna_s4,setup_slack_ns,0.879106
hampi_pna_s4,synth_cells,31259
hampi_pna_s4,timed_endpoints,41534
hampi_pna_s4,wire_length_um,2.1114e+06
