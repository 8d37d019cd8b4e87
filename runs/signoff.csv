name,figure,value
rueda_dtx,bench_samples_per_kcycle,1000
rueda_dtx,cell_area_um2,11640.5
rueda_dtx,core_area_um2,33260.1
rueda_dtx,die_area_um2,35540.7
rueda_dtx,excepted_endpoints,2614
rueda_dtx,exceptions,32
rueda_dtx,hold_slack_ns,0.009432
rueda_dtx,max_delays_ns,12.6667
rueda_dtx,period_ns,0.8889
rueda_dtx,power_mw,93.5913
rueda_dtx,setup_slack_ns,0.022422
rueda_dtx,synth_cells,72343
rueda_dtx,timed_endpoints,68041
rueda_dtx,wire_length_um,375451
rueda_dtx-fixes,bench_samples_per_kcycle,1000
rueda_dtx-fixes,cell_area_um2,11647.6
rueda_dtx-fixes,core_area_um2,33260.1
rueda_dtx-fixes,die_area_um2,35540.7
rueda_dtx-fixes,excepted_endpoints,2630
rueda_dtx-fixes,exceptions,32
rueda_dtx-fixes,hold_slack_ns,0.009372
rueda_dtx-fixes,max_delays_ns,12.6667
rueda_dtx-fixes,period_ns,0.8889
rueda_dtx-fixes,power_mw,93.6083
rueda_dtx-fixes,setup_slack_ns,0.022412
rueda_dtx-fixes,synth_cells,73479
rueda_dtx-fixes,timed_endpoints,68077
rueda_dtx-fixes,wire_length_um,378315
rueda_dtx-polarity,bench_samples_per_kcycle,1000
rueda_dtx-polarity,cell_area_um2,11646.9
rueda_dtx-polarity,core_area_um2,33260.1
rueda_dtx-polarity,die_area_um2,35540.7
rueda_dtx-polarity,excepted_endpoints,2630
rueda_dtx-polarity,exceptions,32
rueda_dtx-polarity,hold_slack_ns,0.009432
rueda_dtx-polarity,max_delays_ns,12.6667
rueda_dtx-polarity,period_ns,0.8889
rueda_dtx-polarity,power_mw,93.6072
rueda_dtx-polarity,setup_slack_ns,0.022414
rueda_dtx-polarity,synth_cells,71561
rueda_dtx-polarity,timed_endpoints,68077
rueda_dtx-polarity,wire_length_um,376891
rueda_dtx_g12,bench_samples_per_kcycle,1000
rueda_dtx_g12,cell_area_um2,11687.9
rueda_dtx_g12,core_area_um2,33260.1
rueda_dtx_g12,die_area_um2,35540.7
rueda_dtx_g12,excepted_endpoints,2630
rueda_dtx_g12,exceptions,32
rueda_dtx_g12,hold_slack_ns,0.009344
rueda_dtx_g12,max_delays_ns,12.4999
rueda_dtx_g12,period_ns,0.8333
rueda_dtx_g12,power_mw,96.7158
rueda_dtx_g12,setup_slack_ns,0.01311
rueda_dtx_g12,synth_cells,71293
rueda_dtx_g12,timed_endpoints,68077
rueda_dtx_g12,wire_length_um,372598
rueda_dtx_g12-fixes,bench_samples_per_kcycle,1000
rueda_dtx_g12-fixes,cell_area_um2,11818.8
rueda_dtx_g12-fixes,core_area_um2,33260.1
rueda_dtx_g12-fixes,die_area_um2,35540.7
rueda_dtx_g12-fixes,excepted_endpoints,2646
rueda_dtx_g12-fixes,exceptions,33
rueda_dtx_g12-fixes,hold_slack_ns,0.008194
rueda_dtx_g12-fixes,max_delays_ns,12.4999
rueda_dtx_g12-fixes,period_ns,0.8333
rueda_dtx_g12-fixes,power_mw,97.7136
rueda_dtx_g12-fixes,setup_slack_ns,0.011088
rueda_dtx_g12-fixes,synth_cells,72288
rueda_dtx_g12-fixes,timed_endpoints,68437
rueda_dtx_g12-fixes,wire_length_um,389725
rueda_dtx_g12-gated,bench_samples_per_kcycle,1000
rueda_dtx_g12-gated,cell_area_um2,11817.9
rueda_dtx_g12-gated,core_area_um2,33260.1
rueda_dtx_g12-gated,die_area_um2,35540.7
rueda_dtx_g12-gated,excepted_endpoints,2646
rueda_dtx_g12-gated,exceptions,32
rueda_dtx_g12-gated,hold_slack_ns,0.008197
rueda_dtx_g12-gated,max_delays_ns,12.4999
rueda_dtx_g12-gated,period_ns,0.8333
rueda_dtx_g12-gated,power_mw,97.7126
rueda_dtx_g12-gated,setup_slack_ns,0.011088
rueda_dtx_g12-gated,synth_cells,72382
rueda_dtx_g12-gated,timed_endpoints,68437
rueda_dtx_g12-gated,wire_length_um,388070
rueda_dtx_g12-mute,bench_samples_per_kcycle,1000
rueda_dtx_g12-mute,cell_area_um2,11687.9
rueda_dtx_g12-mute,core_area_um2,33260.1
rueda_dtx_g12-mute,die_area_um2,35540.7
rueda_dtx_g12-mute,excepted_endpoints,2646
rueda_dtx_g12-mute,exceptions,32
rueda_dtx_g12-mute,hold_slack_ns,0.009346
rueda_dtx_g12-mute,max_delays_ns,12.4999
rueda_dtx_g12-mute,period_ns,0.8333
rueda_dtx_g12-mute,power_mw,96.7314
rueda_dtx_g12-mute,setup_slack_ns,0.013096
rueda_dtx_g12-mute,synth_cells,70471
rueda_dtx_g12-mute,timed_endpoints,68125
rueda_dtx_g12-mute,wire_length_um,377360
