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
anguilla_lf,bench_channel_samples_per_kcycle,250
anguilla_lf,bench_cycles,64728
anguilla_lf,bench_tap_latency_cycles,8
anguilla_lf,cell_area_um2,590404
anguilla_lf,core_area_um2,5.7219e+06
anguilla_lf,die_area_um2,9.44419e+06
anguilla_lf,excepted_endpoints,5540
anguilla_lf,exceptions,17
anguilla_lf,hold_slack_ns,0.082692
anguilla_lf,max_delays_ns,31.428
anguilla_lf,period_ns,11.428
anguilla_lf,power_mw,52.946
anguilla_lf,setup_slack_ns,1.14497
anguilla_lf,synth_cells,26659
anguilla_lf,timed_endpoints,26842
anguilla_lf,wire_length_um,2.34865e+06
