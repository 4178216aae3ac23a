name,figure,value
anguilla,bench_channel_samples_per_kcycle,250
anguilla,bench_cycles,64728
anguilla,bench_tap_latency_cycles,8
anguilla,cell_area_um2,525450
anguilla,core_area_um2,5.08453e+06
anguilla,die_area_um2,8.62632e+06
anguilla,excepted_endpoints,5468
anguilla,exceptions,17
anguilla,hold_slack_ns,0.100552
anguilla,max_delays_ns,31.428
anguilla,period_ns,11.428
anguilla,power_mw,49.1622
anguilla,setup_slack_ns,1.26399
anguilla,synth_cells,23978
anguilla,timed_endpoints,24448
anguilla,wire_length_um,1.93308e+06
