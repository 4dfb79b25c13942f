name,figure,value
mataura_imd,bench_cycles,26083
mataura_imd,bench_cycles_per_cu,512
mataura_imd,cell_area_um2,13308.1
mataura_imd,core_area_um2,36852.4
mataura_imd,die_area_um2,37371.5
mataura_imd,excepted_endpoints,176
mataura_imd,exceptions,14
mataura_imd,hold_slack_ns,0.005759
mataura_imd,max_delays_ns,0.909
mataura_imd,period_ns,0.909
mataura_imd,power_mw,101.709
mataura_imd,setup_slack_ns,0.01793
mataura_imd,synth_cells,72523
mataura_imd,timed_endpoints,66950
mataura_imd,wire_length_um,498539
