name,figure,value
taranaki_dpd,bench_latency_cycles,17
taranaki_dpd,bench_stream_cycles,4183
taranaki_dpd,bench_stream_samples,4183
taranaki_dpd,bench_update_cycles,2010
taranaki_dpd,cell_area_um2,10026.1
taranaki_dpd,core_area_um2,26283.2
taranaki_dpd,core_aspect,1.48943
taranaki_dpd,die_area_um2,27730.5
taranaki_dpd,excepted_endpoints,130
taranaki_dpd,exceptions,23
taranaki_dpd,hold_slack_ns,0.010303
taranaki_dpd,max_delays_ns,0.452
taranaki_dpd,period_ns,0.904224
taranaki_dpd,power_mw,85.1408
taranaki_dpd,samples_per_cycle,1
taranaki_dpd,setup_slack_ns,0.009172
taranaki_dpd,synth_cells,73026
taranaki_dpd,timed_endpoints,57618
taranaki_dpd,wire_length_um,338517
