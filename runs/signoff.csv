name,figure,value
agrigento_chan,bench_samples_per_cycle,2
agrigento_chan,cell_area_um2,564088
agrigento_chan,core_area_um2,1.76847e+06
agrigento_chan,die_area_um2,1.82809e+06
agrigento_chan,excepted_endpoints,3960
agrigento_chan,exceptions,19
agrigento_chan,hold_slack_ns,0.104996
agrigento_chan,max_delays_ns,8.695
agrigento_chan,period_ns,8.695
agrigento_chan,power_mw,39.0873
agrigento_chan,setup_slack_ns,1.46216
agrigento_chan,synth_cells,29698
agrigento_chan,timed_endpoints,27735
agrigento_chan,wire_length_um,1.73701e+06
agrigento_chan_140,bench_samples_per_cycle,2
agrigento_chan_140,cell_area_um2,569145
agrigento_chan_140,core_area_um2,1.76847e+06
agrigento_chan_140,die_area_um2,1.82809e+06
agrigento_chan_140,excepted_endpoints,4028
agrigento_chan_140,exceptions,19
agrigento_chan_140,hold_slack_ns,0.085321
agrigento_chan_140,max_delays_ns,7.143
agrigento_chan_140,period_ns,7.143
agrigento_chan_140,power_mw,47.0114
agrigento_chan_140,setup_slack_ns,0.374081
agrigento_chan_140,synth_cells,29974
agrigento_chan_140,timed_endpoints,27864
agrigento_chan_140,wire_length_um,1.81014e+06
agrigento_chan_1p,bench_samples_per_cycle,2
agrigento_chan_1p,cell_area_um2,589477
agrigento_chan_1p,core_area_um2,1.53332e+06
agrigento_chan_1p,die_area_um2,1.59147e+06
agrigento_chan_1p,excepted_endpoints,4032
agrigento_chan_1p,exceptions,19
agrigento_chan_1p,hold_slack_ns,0.104323
agrigento_chan_1p,max_delays_ns,7.143
agrigento_chan_1p,period_ns,7.143
agrigento_chan_1p,power_mw,41.7679
agrigento_chan_1p,setup_slack_ns,0.228718
agrigento_chan_1p,synth_cells,30925
agrigento_chan_1p,timed_endpoints,28365
agrigento_chan_1p,wire_length_um,1.73965e+06
agrigento_chan_eco,bench_samples_per_cycle,2
agrigento_chan_eco,cell_area_um2,566889
agrigento_chan_eco,core_area_um2,1.76847e+06
agrigento_chan_eco,die_area_um2,1.82809e+06
agrigento_chan_eco,excepted_endpoints,4028
agrigento_chan_eco,exceptions,19
agrigento_chan_eco,hold_slack_ns,0.108239
agrigento_chan_eco,max_delays_ns,8.695
agrigento_chan_eco,period_ns,8.695
agrigento_chan_eco,power_mw,39.0167
agrigento_chan_eco,setup_slack_ns,1.46216
agrigento_chan_eco,synth_cells,29732
agrigento_chan_eco,timed_endpoints,27864
agrigento_chan_eco,wire_length_um,1.75577e+06
agrigento_chan_mbist,bench_samples_per_cycle,2
agrigento_chan_mbist,cell_area_um2,602667
agrigento_chan_mbist,core_area_um2,1.53332e+06
agrigento_chan_mbist,die_area_um2,1.59147e+06
agrigento_chan_mbist,excepted_endpoints,4208
agrigento_chan_mbist,exceptions,19
agrigento_chan_mbist,hold_slack_ns,0.110732
agrigento_chan_mbist,max_delays_ns,7.143
agrigento_chan_mbist,period_ns,7.143
agrigento_chan_mbist,power_mw,42.0264
agrigento_chan_mbist,setup_slack_ns,0.266936
agrigento_chan_mbist,synth_cells,32000
agrigento_chan_mbist,timed_endpoints,28837
agrigento_chan_mbist,wire_length_um,1.81381e+06
agrigento_chan_metal,bench_samples_per_cycle,2
agrigento_chan_metal,cell_area_um2,580882
agrigento_chan_metal,core_area_um2,1.76847e+06
agrigento_chan_metal,die_area_um2,1.82809e+06
agrigento_chan_metal,excepted_endpoints,4032
agrigento_chan_metal,exceptions,19
agrigento_chan_metal,hold_slack_ns,0.102179
agrigento_chan_metal,max_delays_ns,7.143
agrigento_chan_metal,period_ns,7.143
agrigento_chan_metal,power_mw,47.2442
agrigento_chan_metal,setup_slack_ns,0.390395
agrigento_chan_metal,synth_cells,30869
agrigento_chan_metal,timed_endpoints,27881
agrigento_chan_metal,wire_length_um,1.84276e+06
agrigento_chan_power,bench_samples_per_cycle,2
agrigento_chan_power,cell_area_um2,584553
agrigento_chan_power,core_area_um2,1.76847e+06
agrigento_chan_power,die_area_um2,1.82809e+06
agrigento_chan_power,excepted_endpoints,4032
agrigento_chan_power,exceptions,19
agrigento_chan_power,hold_slack_ns,0.091191
agrigento_chan_power,max_delays_ns,7.143
agrigento_chan_power,period_ns,7.143
agrigento_chan_power,power_mw,41.6817
agrigento_chan_power,setup_slack_ns,0.262099
agrigento_chan_power,synth_cells,30872
agrigento_chan_power,timed_endpoints,28093
agrigento_chan_power,wire_length_um,1.8372e+06
agrigento_chan_reset,bench_samples_per_cycle,2
agrigento_chan_reset,cell_area_um2,602765
agrigento_chan_reset,core_area_um2,1.53332e+06
agrigento_chan_reset,die_area_um2,1.59147e+06
agrigento_chan_reset,excepted_endpoints,4214
agrigento_chan_reset,exceptions,19
agrigento_chan_reset,hold_slack_ns,0.10737
agrigento_chan_reset,max_delays_ns,7.143
agrigento_chan_reset,period_ns,7.143
agrigento_chan_reset,power_mw,41.8972
agrigento_chan_reset,setup_slack_ns,0.244499
agrigento_chan_reset,synth_cells,32240
agrigento_chan_reset,timed_endpoints,28849
agrigento_chan_reset,wire_length_um,1.85967e+06
agrigento_chan_retention,bench_samples_per_cycle,2
agrigento_chan_retention,cell_area_um2,602667
agrigento_chan_retention,core_area_um2,1.53332e+06
agrigento_chan_retention,die_area_um2,1.59147e+06
agrigento_chan_retention,excepted_endpoints,4216
agrigento_chan_retention,exceptions,19
agrigento_chan_retention,hold_slack_ns,0.110732
agrigento_chan_retention,max_delays_ns,7.143
agrigento_chan_retention,period_ns,7.143
agrigento_chan_retention,power_mw,42.0312
agrigento_chan_retention,setup_slack_ns,0.257738
agrigento_chan_retention,synth_cells,32000
agrigento_chan_retention,timed_endpoints,28851
agrigento_chan_retention,wire_length_um,1.81832e+06
agrigento_chan_spare,bench_samples_per_cycle,2
agrigento_chan_spare,cell_area_um2,580882
agrigento_chan_spare,core_area_um2,1.76847e+06
agrigento_chan_spare,die_area_um2,1.82809e+06
agrigento_chan_spare,excepted_endpoints,4028
agrigento_chan_spare,exceptions,19
agrigento_chan_spare,hold_slack_ns,0.104225
agrigento_chan_spare,max_delays_ns,7.143
agrigento_chan_spare,period_ns,7.143
agrigento_chan_spare,power_mw,47.3137
agrigento_chan_spare,setup_slack_ns,0.389621
agrigento_chan_spare,synth_cells,30843
agrigento_chan_spare,timed_endpoints,27864
agrigento_chan_spare,wire_length_um,1.84022e+06
