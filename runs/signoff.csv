name,figure,value
corr_engine,bench_channels_per_chunk,128
corr_engine,cell_area_um2,2111.43
corr_engine,core_area_um2,3390.94
corr_engine,die_area_um2,3652.68
corr_engine,excepted_endpoints,424
corr_engine,exceptions,19
corr_engine,hold_slack_ns,0.012627
corr_engine,max_delays_ns,3.2584
corr_engine,period_ns,0.8146
corr_engine,power_mw,6.39402
corr_engine,setup_slack_ns,0.040662
corr_engine,synth_cells,12520
corr_engine,timed_endpoints,16745
corr_engine,wire_length_um,56727.3
mica_bb,bench_channels_per_chunk,128
mica_bb,cell_area_um2,10136.4
mica_bb,core_area_um2,81776.8
mica_bb,die_area_um2,83027.6
mica_bb,excepted_endpoints,2580
mica_bb,exceptions,39
mica_bb,hold_slack_ns,0.016132
mica_bb,max_delays_ns,62.3592
mica_bb,period_ns,0.8146
mica_bb,power_mw,113.328
mica_bb,setup_slack_ns,0.03431
mica_bb,synth_cells,40463
mica_bb,timed_endpoints,61556
mica_bb,wire_length_um,930535
mica_bb_eco,bench_channels_per_chunk,128
mica_bb_eco,cell_area_um2,9749.27
mica_bb_eco,core_area_um2,81776.8
mica_bb_eco,die_area_um2,83027.6
mica_bb_eco,excepted_endpoints,2568
mica_bb_eco,exceptions,39
mica_bb_eco,hold_slack_ns,0.016761
mica_bb_eco,max_delays_ns,62.3592
mica_bb_eco,period_ns,0.8146
mica_bb_eco,power_mw,124.226
mica_bb_eco,setup_slack_ns,0.029987
mica_bb_eco,synth_cells,39275
mica_bb_eco,timed_endpoints,61184
mica_bb_eco,wire_length_um,888253
