name,figure,value
egilsay_fm,bench_batch_cycles,3427
egilsay_fm,bench_full_end_ns,2828.72
egilsay_fm,bench_full_start_ns,977.688
egilsay_fm,bench_idle_end_ns,4996.78
egilsay_fm,bench_idle_start_ns,3220.78
egilsay_fm,bench_quarter_end_ns,7710.95
egilsay_fm,bench_quarter_start_ns,5906.09
egilsay_fm,cell_area_um2,7279.53
egilsay_fm,core_area_um2,36937.6
egilsay_fm,die_area_um2,39214.4
egilsay_fm,excepted_endpoints,168
egilsay_fm,exceptions,8
egilsay_fm,hold_slack_ns,0.003698
egilsay_fm,max_delays_ns,10.8889
egilsay_fm,period_ns,0.888889
egilsay_fm,power_mw,75.6477
egilsay_fm,setup_slack_ns,0.080245
egilsay_fm,synth_cells,33466
egilsay_fm,timed_endpoints,49685
egilsay_fm,wire_length_um,526472
egilsay_fm-compact,bench_batch_cycles,3389
egilsay_fm-compact,bench_full_end_ns,2535.6
egilsay_fm-compact,bench_full_start_ns,888
egilsay_fm-compact,bench_idle_end_ns,4488.8
egilsay_fm-compact,bench_idle_start_ns,2888.8
egilsay_fm-compact,bench_maxdist_limited_keypoints,230
egilsay_fm-compact,bench_orient_batch_cycles,3379
egilsay_fm-compact,bench_orient_off,0
egilsay_fm-compact,bench_quarter_end_ns,6934
egilsay_fm-compact,bench_quarter_start_ns,5308
egilsay_fm-compact,cell_area_um2,7256.54
egilsay_fm-compact,cell_power_mw,11.93
egilsay_fm-compact,core_area_um2,29767.6
egilsay_fm-compact,die_area_um2,31366
egilsay_fm-compact,excepted_endpoints,208
egilsay_fm-compact,exceptions,8
egilsay_fm-compact,hold_slack_ns,0.001749
egilsay_fm-compact,max_delays_ns,10.8
egilsay_fm-compact,period_ns,0.8
egilsay_fm-compact,power_mw,78.5913
egilsay_fm-compact,setup_slack_ns,0.064265
egilsay_fm-compact,synth_cells,33514
egilsay_fm-compact,timed_endpoints,49848
egilsay_fm-compact,wire_length_um,503701
egilsay_fm-eco,bench_batch_cycles,3427
egilsay_fm-eco,bench_full_end_ns,2828.72
egilsay_fm-eco,bench_full_start_ns,977.688
egilsay_fm-eco,bench_idle_end_ns,4996.78
egilsay_fm-eco,bench_idle_start_ns,3220.78
egilsay_fm-eco,bench_maxdist_limited_keypoints,236
egilsay_fm-eco,bench_quarter_end_ns,7710.95
egilsay_fm-eco,bench_quarter_start_ns,5906.09
egilsay_fm-eco,cell_area_um2,7303.6
egilsay_fm-eco,core_area_um2,36937.6
egilsay_fm-eco,die_area_um2,39214.4
egilsay_fm-eco,excepted_endpoints,204
egilsay_fm-eco,exceptions,8
egilsay_fm-eco,hold_slack_ns,0.002491
egilsay_fm-eco,max_delays_ns,10.8889
egilsay_fm-eco,period_ns,0.888889
egilsay_fm-eco,power_mw,75.6705
egilsay_fm-eco,setup_slack_ns,0.077898
egilsay_fm-eco,synth_cells,33051
egilsay_fm-eco,timed_endpoints,49799
egilsay_fm-eco,wire_length_um,533837
egilsay_fm-fast,bench_batch_cycles,3389
egilsay_fm-fast,bench_full_end_ns,2535.6
egilsay_fm-fast,bench_full_start_ns,888
egilsay_fm-fast,bench_idle_end_ns,4488.8
egilsay_fm-fast,bench_idle_start_ns,2888.8
egilsay_fm-fast,bench_maxdist_limited_keypoints,230
egilsay_fm-fast,bench_quarter_end_ns,6934
egilsay_fm-fast,bench_quarter_start_ns,5308
egilsay_fm-fast,cell_area_um2,7357.02
egilsay_fm-fast,core_area_um2,36937.6
egilsay_fm-fast,die_area_um2,39214.4
egilsay_fm-fast,excepted_endpoints,204
egilsay_fm-fast,exceptions,8
egilsay_fm-fast,hold_slack_ns,0.005903
egilsay_fm-fast,max_delays_ns,10.8
egilsay_fm-fast,period_ns,0.8
egilsay_fm-fast,power_mw,81.0274
egilsay_fm-fast,setup_slack_ns,0.029122
egilsay_fm-fast,synth_cells,33271
egilsay_fm-fast,timed_endpoints,49800
egilsay_fm-fast,wire_length_um,569858
egilsay_fm-lowpower,bench_batch_cycles,3389
egilsay_fm-lowpower,bench_full_end_ns,2535.6
egilsay_fm-lowpower,bench_full_start_ns,888
egilsay_fm-lowpower,bench_idle_end_ns,4488.8
egilsay_fm-lowpower,bench_idle_start_ns,2888.8
egilsay_fm-lowpower,bench_maxdist_limited_keypoints,230
egilsay_fm-lowpower,bench_quarter_end_ns,6934
egilsay_fm-lowpower,bench_quarter_start_ns,5308
egilsay_fm-lowpower,cell_area_um2,7221.98
egilsay_fm-lowpower,cell_power_mw,12.5689
egilsay_fm-lowpower,core_area_um2,36937.6
egilsay_fm-lowpower,die_area_um2,39214.4
egilsay_fm-lowpower,excepted_endpoints,204
egilsay_fm-lowpower,exceptions,8
egilsay_fm-lowpower,hold_slack_ns,0.003365
egilsay_fm-lowpower,max_delays_ns,10.8
egilsay_fm-lowpower,period_ns,0.8
egilsay_fm-lowpower,power_mw,79.2344
egilsay_fm-lowpower,setup_slack_ns,0.036912
egilsay_fm-lowpower,synth_cells,33536
egilsay_fm-lowpower,timed_endpoints,49841
egilsay_fm-lowpower,wire_length_um,575426
egilsay_fm-metal,bench_batch_cycles,3389
egilsay_fm-metal,bench_full_end_ns,2535.6
egilsay_fm-metal,bench_full_start_ns,888
egilsay_fm-metal,bench_idle_end_ns,4488.8
egilsay_fm-metal,bench_idle_start_ns,2888.8
egilsay_fm-metal,bench_maxdist_limited_keypoints,230
egilsay_fm-metal,bench_orient_batch_cycles,3379
egilsay_fm-metal,bench_orient_off,0
egilsay_fm-metal,bench_quarter_end_ns,6934
egilsay_fm-metal,bench_quarter_start_ns,5308
egilsay_fm-metal,cell_area_um2,7282.86
egilsay_fm-metal,cell_power_mw,12.5315
egilsay_fm-metal,core_area_um2,36937.6
egilsay_fm-metal,die_area_um2,39214.4
egilsay_fm-metal,excepted_endpoints,208
egilsay_fm-metal,exceptions,8
egilsay_fm-metal,hold_slack_ns,0.003053
egilsay_fm-metal,max_delays_ns,10.8
egilsay_fm-metal,period_ns,0.8
egilsay_fm-metal,power_mw,79.1677
egilsay_fm-metal,setup_slack_ns,0.023181
egilsay_fm-metal,synth_cells,33514
egilsay_fm-metal,timed_endpoints,49845
egilsay_fm-metal,wire_length_um,572882
egilsay_fm-spare,bench_batch_cycles,3389
egilsay_fm-spare,bench_full_end_ns,2535.6
egilsay_fm-spare,bench_full_start_ns,888
egilsay_fm-spare,bench_idle_end_ns,4488.8
egilsay_fm-spare,bench_idle_start_ns,2888.8
egilsay_fm-spare,bench_maxdist_limited_keypoints,230
egilsay_fm-spare,bench_quarter_end_ns,6934
egilsay_fm-spare,bench_quarter_start_ns,5308
egilsay_fm-spare,cell_area_um2,7282.86
egilsay_fm-spare,cell_power_mw,12.5257
egilsay_fm-spare,core_area_um2,36937.6
egilsay_fm-spare,die_area_um2,39214.4
egilsay_fm-spare,excepted_endpoints,204
egilsay_fm-spare,exceptions,8
egilsay_fm-spare,hold_slack_ns,0.003544
egilsay_fm-spare,max_delays_ns,10.8
egilsay_fm-spare,period_ns,0.8
egilsay_fm-spare,power_mw,79.162
egilsay_fm-spare,setup_slack_ns,0.023256
egilsay_fm-spare,synth_cells,33536
egilsay_fm-spare,timed_endpoints,49841
egilsay_fm-spare,wire_length_um,571668
egilsay_fm-narrow,bench_batch_cycles,3389
egilsay_fm-narrow,bench_full_end_ns,2535.6
egilsay_fm-narrow,bench_full_start_ns,888
egilsay_fm-narrow,bench_idle_end_ns,4488.8
egilsay_fm-narrow,bench_idle_start_ns,2888.8
egilsay_fm-narrow,bench_maxdist_limited_keypoints,230
egilsay_fm-narrow,bench_orient_batch_cycles,3379
egilsay_fm-narrow,bench_orient_off,0
egilsay_fm-narrow,bench_quarter_end_ns,6934
egilsay_fm-narrow,bench_quarter_start_ns,5308
egilsay_fm-narrow,cell_area_um2,7302.58
egilsay_fm-narrow,cell_power_mw,12.0818
egilsay_fm-narrow,core_area_um2,37425.2
egilsay_fm-narrow,die_area_um2,39214
egilsay_fm-narrow,excepted_endpoints,208
egilsay_fm-narrow,exceptions,8
egilsay_fm-narrow,hold_slack_ns,0.001999
egilsay_fm-narrow,max_delays_ns,10.8
egilsay_fm-narrow,period_ns,0.8
egilsay_fm-narrow,power_mw,78.7563
egilsay_fm-narrow,setup_slack_ns,0.074771
egilsay_fm-narrow,synth_cells,33514
egilsay_fm-narrow,timed_endpoints,49847
egilsay_fm-narrow,wire_length_um,543494
