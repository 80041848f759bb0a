name,figure,value
taranaki_dpd,bench_latency_cycles,17
taranaki_dpd,bench_stream_cycles,4183
taranaki_dpd,bench_stream_samples,4183
taranaki_dpd,bench_update_cycles,2010
taranaki_dpd,cell_area_um2,10223.6
taranaki_dpd,core_area_um2,26283.2
taranaki_dpd,core_aspect,1.48943
taranaki_dpd,die_area_um2,27730.5
taranaki_dpd,excepted_endpoints,130
taranaki_dpd,exceptions,23
taranaki_dpd,hold_slack_ns,0.011898
taranaki_dpd,max_delays_ns,0.452
taranaki_dpd,period_ns,0.904224
taranaki_dpd,power_mw,85.4603
taranaki_dpd,samples_per_cycle,1
taranaki_dpd,setup_slack_ns,0.008018
taranaki_dpd,synth_cells,73026
taranaki_dpd,timed_endpoints,57618
taranaki_dpd,wire_length_um,339568
taranaki_dpd_eco,bench_latency_cycles,17
taranaki_dpd_eco,bench_stream_cycles,4183
taranaki_dpd_eco,bench_stream_samples,4183
taranaki_dpd_eco,bench_update_cycles,2010
taranaki_dpd_eco,cell_area_um2,10310.7
taranaki_dpd_eco,core_area_um2,26283.2
taranaki_dpd_eco,core_aspect,1.48943
taranaki_dpd_eco,die_area_um2,27730.5
taranaki_dpd_eco,excepted_endpoints,130
taranaki_dpd_eco,exceptions,23
taranaki_dpd_eco,hold_slack_ns,0.011391
taranaki_dpd_eco,max_delays_ns,0.452
taranaki_dpd_eco,period_ns,0.904224
taranaki_dpd_eco,power_mw,86.255
taranaki_dpd_eco,samples_per_cycle,1
taranaki_dpd_eco,setup_slack_ns,0.01232
taranaki_dpd_eco,synth_cells,73555
taranaki_dpd_eco,timed_endpoints,58122
taranaki_dpd_eco,wire_length_um,352436
taranaki_dpd_power,bench_latency_cycles,17
taranaki_dpd_power,bench_stream_cycles,4183
taranaki_dpd_power,bench_stream_samples,4183
taranaki_dpd_power,bench_update_cycles,2010
taranaki_dpd_power,cell_area_um2,10250
taranaki_dpd_power,core_area_um2,26283.2
taranaki_dpd_power,core_aspect,1.48943
taranaki_dpd_power,die_area_um2,27730.5
taranaki_dpd_power,excepted_endpoints,130
taranaki_dpd_power,exceptions,23
taranaki_dpd_power,hold_slack_ns,0.011998
taranaki_dpd_power,logic_power_mw,28.1518
taranaki_dpd_power,max_delays_ns,0.452
taranaki_dpd_power,period_ns,0.904224
taranaki_dpd_power,power_mw,85.8059
taranaki_dpd_power,samples_per_cycle,1
taranaki_dpd_power,setup_slack_ns,0.009815
taranaki_dpd_power,synth_cells,73555
taranaki_dpd_power,timed_endpoints,58122
taranaki_dpd_power,wire_length_um,352342
taranaki_dpd_status,bench_latency_cycles,17
taranaki_dpd_status,bench_stream_cycles,4183
taranaki_dpd_status,bench_stream_samples,4183
taranaki_dpd_status,bench_update_cycles,2010
taranaki_dpd_status,cell_area_um2,10357.6
taranaki_dpd_status,core_area_um2,26283.2
taranaki_dpd_status,core_aspect,1.48943
taranaki_dpd_status,die_area_um2,27730.5
taranaki_dpd_status,excepted_endpoints,130
taranaki_dpd_status,exceptions,23
taranaki_dpd_status,hold_slack_ns,0.011471
taranaki_dpd_status,max_delays_ns,0.452
taranaki_dpd_status,period_ns,0.904224
taranaki_dpd_status,power_mw,86.3734
taranaki_dpd_status,samples_per_cycle,1
taranaki_dpd_status,setup_slack_ns,0.011841
taranaki_dpd_status,synth_cells,73566
taranaki_dpd_status,timed_endpoints,58122
taranaki_dpd_status,wire_length_um,361573
