name,figure,value
eq_channel,bench_access_reset_worst_ns,220
eq_channel,bench_access_worst_ns,160
eq_channel,bench_full_load_from_ns,38993.8
eq_channel,bench_full_load_to_ns,84743.8
eq_channel,bench_latency_cycles,35
eq_channel,bench_msps,640
eq_channel,bench_out_msps,627.1
eq_channel,bench_whole_msps,476.5
eq_channel,cell_area_um2,378585
eq_channel,core_area_um2,1.05827e+06
eq_channel,die_area_um2,1.07071e+06
eq_channel,excepted_endpoints,0
eq_channel,exceptions,2
eq_channel,hold_slack_ns,0.02732
eq_channel,period_ns,6.25
eq_channel,power_mw,41.6047
eq_channel,setup_slack_ns,0.03554
eq_channel,synth_cells,18956
eq_channel,timed_endpoints,31380
eq_channel,wire_length_um,1.00867e+06
eq_channel_eco,bench_full_load_from_ns,40409.4
eq_channel_eco,bench_full_load_to_ns,92688.9
eq_channel_eco,bench_latency_cycles,35
eq_channel_eco,bench_msps,560.1
eq_channel_eco,bench_out_msps,548.1
eq_channel_eco,bench_whole_msps,417
eq_channel_eco,cell_area_um2,375153
eq_channel_eco,core_area_um2,1.05226e+06
eq_channel_eco,die_area_um2,1.06466e+06
eq_channel_eco,excepted_endpoints,0
eq_channel_eco,exceptions,2
eq_channel_eco,hold_slack_ns,0.024948
eq_channel_eco,period_ns,7.142
eq_channel_eco,power_mw,40.2702
eq_channel_eco,setup_slack_ns,0.394666
eq_channel_eco,synth_cells,18723
eq_channel_eco,timed_endpoints,31092
eq_channel_eco,wire_length_um,1.00972e+06
urial_eq,bench_access_reset_worst_ns,220
urial_eq,bench_access_worst_ns,160
urial_eq,bench_full_load_from_ns,38993.8
urial_eq,bench_full_load_to_ns,84743.8
urial_eq,bench_latency_cycles,35
urial_eq,bench_msps,640
urial_eq,bench_out_msps,627.1
urial_eq,bench_whole_msps,476.5
urial_eq,cell_area_um2,422443
urial_eq,core_area_um2,953816
urial_eq,die_area_um2,5.65266e+06
urial_eq,excepted_endpoints,17052
urial_eq,exceptions,13
urial_eq,hold_slack_ns,0.088418
urial_eq,max_delays_ns,76.25
urial_eq,period_ns,6.25
urial_eq,power_mw,196.709
urial_eq,setup_slack_ns,0.299112
urial_eq,synth_cells,11174
urial_eq,timed_endpoints,47420
urial_eq,wire_length_um,2.16356e+06
urial_eq_eco,bench_access_reset_worst_ns,220
urial_eq_eco,bench_access_worst_ns,160
urial_eq_eco,bench_full_load_from_ns,38993.8
urial_eq_eco,bench_full_load_to_ns,84743.8
urial_eq_eco,bench_latency_cycles,35
urial_eq_eco,bench_msps,640
urial_eq_eco,bench_out_msps,627.1
urial_eq_eco,bench_whole_msps,476.5
urial_eq_eco,cell_area_um2,422443
urial_eq_eco,core_area_um2,953816
urial_eq_eco,die_area_um2,5.65266e+06
urial_eq_eco,excepted_endpoints,17052
urial_eq_eco,exceptions,13
urial_eq_eco,hold_slack_ns,0.088418
urial_eq_eco,max_delays_ns,76.25
urial_eq_eco,period_ns,6.25
urial_eq_eco,power_mw,196.711
urial_eq_eco,setup_slack_ns,0.077542
urial_eq_eco,synth_cells,11393
urial_eq_eco,timed_endpoints,47424
urial_eq_eco,wire_length_um,2.16577e+06
