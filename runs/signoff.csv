name,figure,value
mataura_imd,bench_cycles,26083
mataura_imd,bench_cycles_per_cu,512
mataura_imd,cell_area_um2,13117.5
mataura_imd,cell_power_mw,30.0128
mataura_imd,core_area_um2,36852.4
mataura_imd,die_area_um2,37371.5
mataura_imd,excepted_endpoints,176
mataura_imd,exceptions,14
mataura_imd,hold_slack_ns,0.008375
mataura_imd,max_delays_ns,0.909
mataura_imd,period_ns,0.909
mataura_imd,power_mw,100.02
mataura_imd,setup_slack_ns,0.019771
mataura_imd,synth_cells,71635
mataura_imd,timed_endpoints,67342
mataura_imd,wire_length_um,520400
mataura_imd_contrib,bench_cycles,26083
mataura_imd_contrib,bench_cycles_per_cu,512
mataura_imd_contrib,cell_area_um2,13033.9
mataura_imd_contrib,cell_power_mw,29.3326
mataura_imd_contrib,core_area_um2,36925.2
mataura_imd_contrib,die_area_um2,37366.9
mataura_imd_contrib,excepted_endpoints,176
mataura_imd_contrib,exceptions,14
mataura_imd_contrib,hold_slack_ns,0.006013
mataura_imd_contrib,max_delays_ns,0.909
mataura_imd_contrib,period_ns,0.909
mataura_imd_contrib,power_mw,99.3913
mataura_imd_contrib,setup_slack_ns,0.016695
mataura_imd_contrib,synth_cells,71635
mataura_imd_contrib,timed_endpoints,67338
mataura_imd_contrib,wire_length_um,524709
mataura_imd_dual,bench_cycles,26083
mataura_imd_dual,bench_cycles_per_cu,512
mataura_imd_dual,cell_area_um2,12948.6
mataura_imd_dual,cell_power_mw,27.2815
mataura_imd_dual,core_area_um2,36852.4
mataura_imd_dual,die_area_um2,37371.5
mataura_imd_dual,excepted_endpoints,212
mataura_imd_dual,exceptions,14
mataura_imd_dual,hold_slack_ns,0.010136
mataura_imd_dual,max_delays_ns,0.909
mataura_imd_dual,period_ns,0.909
mataura_imd_dual,power_mw,97.3325
mataura_imd_dual,setup_slack_ns,0.020867
mataura_imd_dual,synth_cells,69378
mataura_imd_dual,timed_endpoints,67170
mataura_imd_dual,wire_length_um,509596
mataura_imd_dual_contrib,bench_cycles,26083
mataura_imd_dual_contrib,bench_cycles_per_cu,512
mataura_imd_dual_contrib,cell_area_um2,12927.3
mataura_imd_dual_contrib,cell_power_mw,26.5951
mataura_imd_dual_contrib,core_area_um2,36925.2
mataura_imd_dual_contrib,die_area_um2,37366.9
mataura_imd_dual_contrib,excepted_endpoints,212
mataura_imd_dual_contrib,exceptions,14
mataura_imd_dual_contrib,hold_slack_ns,0.009931
mataura_imd_dual_contrib,max_delays_ns,0.909
mataura_imd_dual_contrib,period_ns,0.909
mataura_imd_dual_contrib,power_mw,96.5758
mataura_imd_dual_contrib,setup_slack_ns,0.022384
mataura_imd_dual_contrib,synth_cells,69378
mataura_imd_dual_contrib,timed_endpoints,67522
mataura_imd_dual_contrib,wire_length_um,520581
mataura_imd_dual_fast,bench_cycles,26088
mataura_imd_dual_fast,bench_cycles_per_cu,512
mataura_imd_dual_fast,cell_area_um2,13324.6
mataura_imd_dual_fast,cell_power_mw,31.4938
mataura_imd_dual_fast,core_area_um2,36852.4
mataura_imd_dual_fast,die_area_um2,37371.5
mataura_imd_dual_fast,excepted_endpoints,212
mataura_imd_dual_fast,exceptions,14
mataura_imd_dual_fast,hold_slack_ns,0.010105
mataura_imd_dual_fast,max_delays_ns,0.8
mataura_imd_dual_fast,period_ns,0.8
mataura_imd_dual_fast,power_mw,110.971
mataura_imd_dual_fast,setup_slack_ns,0.015394
mataura_imd_dual_fast,synth_cells,72903
mataura_imd_dual_fast,timed_endpoints,67534
mataura_imd_dual_fast,wire_length_um,526460
mataura_imd_dual_metal,bench_cycles,26083
mataura_imd_dual_metal,bench_cycles_per_cu,512
mataura_imd_dual_metal,cell_area_um2,13117.5
mataura_imd_dual_metal,cell_power_mw,27.3834
mataura_imd_dual_metal,core_area_um2,36852.4
mataura_imd_dual_metal,die_area_um2,37371.5
mataura_imd_dual_metal,excepted_endpoints,212
mataura_imd_dual_metal,exceptions,14
mataura_imd_dual_metal,hold_slack_ns,0.008375
mataura_imd_dual_metal,max_delays_ns,0.909
mataura_imd_dual_metal,period_ns,0.909
mataura_imd_dual_metal,power_mw,97.3794
mataura_imd_dual_metal,setup_slack_ns,0.008586
mataura_imd_dual_metal,synth_cells,71897
mataura_imd_dual_metal,timed_endpoints,67436
mataura_imd_dual_metal,wire_length_um,530767
mataura_imd_dual_narrow,bench_cycles,26083
mataura_imd_dual_narrow,bench_cycles_per_cu,512
mataura_imd_dual_narrow,cell_area_um2,13093.4
mataura_imd_dual_narrow,cell_power_mw,27.0933
mataura_imd_dual_narrow,core_area_um2,36852.4
mataura_imd_dual_narrow,die_area_um2,37371.5
mataura_imd_dual_narrow,excepted_endpoints,212
mataura_imd_dual_narrow,exceptions,14
mataura_imd_dual_narrow,hold_slack_ns,0.009222
mataura_imd_dual_narrow,max_delays_ns,0.909
mataura_imd_dual_narrow,period_ns,0.909
mataura_imd_dual_narrow,power_mw,121.957
mataura_imd_dual_narrow,setup_slack_ns,0.021664
mataura_imd_dual_narrow,synth_cells,70665
mataura_imd_dual_narrow,timed_endpoints,67710
mataura_imd_dual_narrow,wire_length_um,518624
mataura_imd_dual_narrow_metal,bench_cycles,26083
mataura_imd_dual_narrow_metal,bench_cycles_per_cu,512
mataura_imd_dual_narrow_metal,cell_area_um2,13029.8
mataura_imd_dual_narrow_metal,cell_power_mw,26.9613
mataura_imd_dual_narrow_metal,core_area_um2,36852.4
mataura_imd_dual_narrow_metal,die_area_um2,37371.5
mataura_imd_dual_narrow_metal,excepted_endpoints,212
mataura_imd_dual_narrow_metal,exceptions,14
mataura_imd_dual_narrow_metal,hold_slack_ns,0.009946
mataura_imd_dual_narrow_metal,max_delays_ns,0.909
mataura_imd_dual_narrow_metal,period_ns,0.909
mataura_imd_dual_narrow_metal,power_mw,121.802
mataura_imd_dual_narrow_metal,setup_slack_ns,0.018854
mataura_imd_dual_narrow_metal,synth_cells,71619
mataura_imd_dual_narrow_metal,timed_endpoints,67612
mataura_imd_dual_narrow_metal,wire_length_um,519366
mataura_imd_fast,bench_cycles,26088
mataura_imd_fast,bench_cycles_per_cu,512
mataura_imd_fast,cell_area_um2,13412.1
mataura_imd_fast,cell_power_mw,35.0369
mataura_imd_fast,core_area_um2,36852.4
mataura_imd_fast,die_area_um2,37371.5
mataura_imd_fast,excepted_endpoints,176
mataura_imd_fast,exceptions,14
mataura_imd_fast,hold_slack_ns,0.009292
mataura_imd_fast,max_delays_ns,0.8
mataura_imd_fast,period_ns,0.8
mataura_imd_fast,power_mw,114.471
mataura_imd_fast,setup_slack_ns,0.017663
mataura_imd_fast,synth_cells,74813
mataura_imd_fast,timed_endpoints,67350
mataura_imd_fast,wire_length_um,524627
mataura_imd_narrow,bench_cycles,26083
mataura_imd_narrow,bench_cycles_per_cu,512
mataura_imd_narrow,cell_area_um2,13029.8
mataura_imd_narrow,cell_power_mw,29.5648
mataura_imd_narrow,core_area_um2,36852.4
mataura_imd_narrow,die_area_um2,37371.5
mataura_imd_narrow,excepted_endpoints,176
mataura_imd_narrow,exceptions,14
mataura_imd_narrow,hold_slack_ns,0.00839
mataura_imd_narrow,max_delays_ns,0.909
mataura_imd_narrow,period_ns,0.909
mataura_imd_narrow,power_mw,124.427
mataura_imd_narrow,setup_slack_ns,0.019431
mataura_imd_narrow,synth_cells,71349
mataura_imd_narrow,timed_endpoints,67518
mataura_imd_narrow,wire_length_um,510266
