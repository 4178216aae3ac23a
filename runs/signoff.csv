name,figure,value
anguilla,bench_channel_samples_per_kcycle,250
anguilla,bench_cycles,64728
anguilla,bench_tap_latency_cycles,8
anguilla,cell_area_um2,524888
anguilla,core_area_um2,5.08453e+06
anguilla,die_area_um2,8.62632e+06
anguilla,excepted_endpoints,5468
anguilla,exceptions,17
anguilla,hold_slack_ns,0.092833
anguilla,max_delays_ns,31.428
anguilla,period_ns,11.428
anguilla,power_mw,48.9838
anguilla,setup_slack_ns,1.04599
anguilla,synth_cells,23996
anguilla,timed_endpoints,24448
anguilla,wire_length_um,1.92318e+06
anguilla_100,bench_channel_samples_per_kcycle,250
anguilla_100,bench_cycles,65112
anguilla_100,bench_tap_latency_cycles,8
anguilla_100,cell_area_um2,527109
anguilla_100,core_area_um2,5.08453e+06
anguilla_100,die_area_um2,8.62632e+06
anguilla_100,excepted_endpoints,5494
anguilla_100,exceptions,20
anguilla_100,hold_slack_ns,0.083035
anguilla_100,max_delays_ns,30
anguilla_100,period_ns,10
anguilla_100,power_mw,56.1435
anguilla_100,setup_slack_ns,0.09396
anguilla_100,synth_cells,23985
anguilla_100,timed_endpoints,24430
anguilla_100,wire_length_um,1.93867e+06
anguilla_eco,bench_channel_samples_per_kcycle,250
anguilla_eco,bench_cycles,64728
anguilla_eco,bench_tap_latency_cycles,8
anguilla_eco,cell_area_um2,524888
anguilla_eco,core_area_um2,5.08453e+06
anguilla_eco,die_area_um2,8.62632e+06
anguilla_eco,eco_nets_rerouted,19
anguilla_eco,excepted_endpoints,5468
anguilla_eco,exceptions,17
anguilla_eco,hold_slack_ns,0.091996
anguilla_eco,max_delays_ns,31.428
anguilla_eco,period_ns,11.428
anguilla_eco,power_mw,48.9868
anguilla_eco,setup_slack_ns,1.04588
anguilla_eco,synth_cells,23970
anguilla_eco,timed_endpoints,24448
anguilla_eco,wire_length_um,1.92288e+06
anguilla_lf,bench_channel_samples_per_kcycle,250
anguilla_lf,bench_cycles,64728
anguilla_lf,bench_tap_latency_cycles,8
anguilla_lf,cell_area_um2,590711
anguilla_lf,core_area_um2,5.7219e+06
anguilla_lf,die_area_um2,9.44419e+06
anguilla_lf,excepted_endpoints,5520
anguilla_lf,exceptions,17
anguilla_lf,hold_slack_ns,0.073499
anguilla_lf,max_delays_ns,31.428
anguilla_lf,period_ns,11.428
anguilla_lf,power_mw,52.9247
anguilla_lf,setup_slack_ns,1.06232
anguilla_lf,synth_cells,26633
anguilla_lf,timed_endpoints,26842
anguilla_lf,wire_length_um,2.33111e+06
anguilla_lf_eco,bench_channel_samples_per_kcycle,250
anguilla_lf_eco,bench_cycles,64728
anguilla_lf_eco,bench_tap_latency_cycles,8
anguilla_lf_eco,cell_area_um2,590711
anguilla_lf_eco,core_area_um2,5.7219e+06
anguilla_lf_eco,die_area_um2,9.44419e+06
anguilla_lf_eco,eco_nets_rerouted,14
anguilla_lf_eco,excepted_endpoints,5520
anguilla_lf_eco,exceptions,17
anguilla_lf_eco,hold_slack_ns,0.073138
anguilla_lf_eco,max_delays_ns,31.428
anguilla_lf_eco,period_ns,11.428
anguilla_lf_eco,power_mw,52.9279
anguilla_lf_eco,setup_slack_ns,1.06318
anguilla_lf_eco,synth_cells,26639
anguilla_lf_eco,timed_endpoints,26842
anguilla_lf_eco,wire_length_um,2.33118e+06
