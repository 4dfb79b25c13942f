name,figure,value
mataura_imd,bench_cycles,26083
mataura_imd,bench_cycles_per_cu,512
mataura_imd,cell_area_um2,13232.7
mataura_imd,cell_power_mw,30.2066
mataura_imd,core_area_um2,36852.4
mataura_imd,die_area_um2,37371.5
mataura_imd,excepted_endpoints,176
mataura_imd,exceptions,14
mataura_imd,hold_slack_ns,0.010872
mataura_imd,max_delays_ns,0.909
mataura_imd,period_ns,0.909
mataura_imd,power_mw,100.227
mataura_imd,setup_slack_ns,0.016264
mataura_imd,synth_cells,72084
mataura_imd,timed_endpoints,67514
mataura_imd,wire_length_um,529452
mataura_imd_contrib,bench_cycles,26083
mataura_imd_contrib,bench_cycles_per_cu,512
mataura_imd_contrib,cell_area_um2,13109.8
mataura_imd_contrib,cell_power_mw,29.5273
mataura_imd_contrib,core_area_um2,36925.2
mataura_imd_contrib,die_area_um2,37366.9
mataura_imd_contrib,excepted_endpoints,176
mataura_imd_contrib,exceptions,14
mataura_imd_contrib,hold_slack_ns,0.009966
mataura_imd_contrib,max_delays_ns,0.909
mataura_imd_contrib,period_ns,0.909
mataura_imd_contrib,power_mw,99.5541
mataura_imd_contrib,setup_slack_ns,0.022939
mataura_imd_contrib,synth_cells,72084
mataura_imd_contrib,timed_endpoints,67502
mataura_imd_contrib,wire_length_um,529056
mataura_imd_dual,bench_cycles,26083
mataura_imd_dual,bench_cycles_per_cu,512
mataura_imd_dual,cell_area_um2,12972.5
mataura_imd_dual,cell_power_mw,26.8339
mataura_imd_dual,core_area_um2,36852.4
mataura_imd_dual,die_area_um2,37371.5
mataura_imd_dual,excepted_endpoints,212
mataura_imd_dual,exceptions,14
mataura_imd_dual,hold_slack_ns,0.010186
mataura_imd_dual,max_delays_ns,0.909
mataura_imd_dual,period_ns,0.909
mataura_imd_dual,power_mw,96.8384
mataura_imd_dual,setup_slack_ns,0.02013
mataura_imd_dual,synth_cells,70940
mataura_imd_dual,timed_endpoints,67334
mataura_imd_dual,wire_length_um,528589
mataura_imd_dual_contrib,bench_cycles,26083
mataura_imd_dual_contrib,bench_cycles_per_cu,512
mataura_imd_dual_contrib,cell_area_um2,13053.6
mataura_imd_dual_contrib,cell_power_mw,26.733
mataura_imd_dual_contrib,core_area_um2,36925.2
mataura_imd_dual_contrib,die_area_um2,37366.9
mataura_imd_dual_contrib,excepted_endpoints,212
mataura_imd_dual_contrib,exceptions,14
mataura_imd_dual_contrib,hold_slack_ns,0.009715
mataura_imd_dual_contrib,max_delays_ns,0.909
mataura_imd_dual_contrib,period_ns,0.909
mataura_imd_dual_contrib,power_mw,96.7382
mataura_imd_dual_contrib,setup_slack_ns,0.018906
mataura_imd_dual_contrib,synth_cells,70940
mataura_imd_dual_contrib,timed_endpoints,67690
mataura_imd_dual_contrib,wire_length_um,516598
mataura_imd_dual_fast,bench_cycles,26088
mataura_imd_dual_fast,bench_cycles_per_cu,512
mataura_imd_dual_fast,cell_area_um2,13456.9
mataura_imd_dual_fast,cell_power_mw,32.0873
mataura_imd_dual_fast,core_area_um2,36852.4
mataura_imd_dual_fast,die_area_um2,37371.5
mataura_imd_dual_fast,excepted_endpoints,212
mataura_imd_dual_fast,exceptions,14
mataura_imd_dual_fast,hold_slack_ns,0.004635
mataura_imd_dual_fast,max_delays_ns,0.8
mataura_imd_dual_fast,period_ns,0.8
mataura_imd_dual_fast,power_mw,111.563
mataura_imd_dual_fast,setup_slack_ns,0.021324
mataura_imd_dual_fast,synth_cells,73772
mataura_imd_dual_fast,timed_endpoints,67702
mataura_imd_dual_fast,wire_length_um,536497
mataura_imd_dual_metal,bench_cycles,26083
mataura_imd_dual_metal,bench_cycles_per_cu,512
mataura_imd_dual_metal,cell_area_um2,13232.7
mataura_imd_dual_metal,cell_power_mw,27.5674
mataura_imd_dual_metal,core_area_um2,36852.4
mataura_imd_dual_metal,die_area_um2,37371.5
mataura_imd_dual_metal,excepted_endpoints,212
mataura_imd_dual_metal,exceptions,14
mataura_imd_dual_metal,hold_slack_ns,0.010862
mataura_imd_dual_metal,max_delays_ns,0.909
mataura_imd_dual_metal,period_ns,0.909
mataura_imd_dual_metal,power_mw,97.5752
mataura_imd_dual_metal,setup_slack_ns,0.008459
mataura_imd_dual_metal,synth_cells,72392
mataura_imd_dual_metal,timed_endpoints,67608
mataura_imd_dual_metal,wire_length_um,541149
mataura_imd_dual_narrow,bench_cycles,26083
mataura_imd_dual_narrow,bench_cycles_per_cu,512
mataura_imd_dual_narrow,cell_area_um2,13108.1
mataura_imd_dual_narrow,cell_power_mw,27.1645
mataura_imd_dual_narrow,core_area_um2,36852.4
mataura_imd_dual_narrow,die_area_um2,37371.5
mataura_imd_dual_narrow,excepted_endpoints,212
mataura_imd_dual_narrow,exceptions,14
mataura_imd_dual_narrow,hold_slack_ns,0.008897
mataura_imd_dual_narrow,max_delays_ns,0.909
mataura_imd_dual_narrow,period_ns,0.909
mataura_imd_dual_narrow,power_mw,122.011
mataura_imd_dual_narrow,setup_slack_ns,0.022022
mataura_imd_dual_narrow,synth_cells,70755
mataura_imd_dual_narrow,timed_endpoints,67874
mataura_imd_dual_narrow,wire_length_um,520020
mataura_imd_dual_narrow_metal,bench_cycles,26083
mataura_imd_dual_narrow_metal,bench_cycles_per_cu,512
mataura_imd_dual_narrow_metal,cell_area_um2,13132.9
mataura_imd_dual_narrow_metal,cell_power_mw,27.2939
mataura_imd_dual_narrow_metal,core_area_um2,36852.4
mataura_imd_dual_narrow_metal,die_area_um2,37371.5
mataura_imd_dual_narrow_metal,excepted_endpoints,212
mataura_imd_dual_narrow_metal,exceptions,14
mataura_imd_dual_narrow_metal,hold_slack_ns,0.008701
mataura_imd_dual_narrow_metal,max_delays_ns,0.909
mataura_imd_dual_narrow_metal,period_ns,0.909
mataura_imd_dual_narrow_metal,power_mw,122.176
mataura_imd_dual_narrow_metal,setup_slack_ns,-0.162904
mataura_imd_dual_narrow_metal,synth_cells,71803
mataura_imd_dual_narrow_metal,timed_endpoints,67780
mataura_imd_dual_narrow_metal,wire_length_um,524656
mataura_imd_fast,bench_cycles,26088
mataura_imd_fast,bench_cycles_per_cu,512
mataura_imd_fast,cell_area_um2,13397.4
mataura_imd_fast,cell_power_mw,35.0138
mataura_imd_fast,core_area_um2,36852.4
mataura_imd_fast,die_area_um2,37371.5
mataura_imd_fast,excepted_endpoints,176
mataura_imd_fast,exceptions,14
mataura_imd_fast,hold_slack_ns,0.009767
mataura_imd_fast,max_delays_ns,0.8
mataura_imd_fast,period_ns,0.8
mataura_imd_fast,power_mw,114.473
mataura_imd_fast,setup_slack_ns,0.017229
mataura_imd_fast,synth_cells,74672
mataura_imd_fast,timed_endpoints,67514
mataura_imd_fast,wire_length_um,531020
mataura_imd_narrow,bench_cycles,26083
mataura_imd_narrow,bench_cycles_per_cu,512
mataura_imd_narrow,cell_area_um2,13132.9
mataura_imd_narrow,cell_power_mw,29.8682
mataura_imd_narrow,core_area_um2,36852.4
mataura_imd_narrow,die_area_um2,37371.5
mataura_imd_narrow,excepted_endpoints,176
mataura_imd_narrow,exceptions,14
mataura_imd_narrow,hold_slack_ns,0.008015
mataura_imd_narrow,max_delays_ns,0.909
mataura_imd_narrow,period_ns,0.909
mataura_imd_narrow,power_mw,124.773
mataura_imd_narrow,setup_slack_ns,0.022351
mataura_imd_narrow,synth_cells,71508
mataura_imd_narrow,timed_endpoints,67686
mataura_imd_narrow,wire_length_um,514476
