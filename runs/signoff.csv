name,figure,value
corr_engine,bench_channels_per_chunk,128
corr_engine,cell_area_um2,2097.6
corr_engine,core_area_um2,3390.94
corr_engine,die_area_um2,3652.68
corr_engine,excepted_endpoints,424
corr_engine,exceptions,19
corr_engine,hold_slack_ns,0.011479
corr_engine,max_delays_ns,3.2584
corr_engine,period_ns,0.8146
corr_engine,power_mw,0.941933
corr_engine,setup_slack_ns,0.041125
corr_engine,synth_cells,12449
corr_engine,timed_endpoints,16696
corr_engine,wire_length_um,58027
