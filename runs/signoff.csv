name,figure,value
replay_egress,bench_line_busy_pct,100
replay_egress,bench_native_accept_pct,100
replay_egress,cell_area_um2,16176.5
replay_egress,core_area_um2,100712
replay_egress,die_area_um2,102104
replay_egress,excepted_endpoints,7232
replay_egress,exceptions,27
replay_egress,hold_slack_ns,0.003338
replay_egress,max_delays_ns,25.8113
replay_egress,period_ns,0.6779
replay_egress,power_mw,251.273
replay_egress,setup_slack_ns,0.003638
replay_egress,synth_cells,85316
replay_egress,timed_endpoints,125298
replay_egress,wire_length_um,1.88213e+06
replay_egress_compact,bench_line_busy_pct,100
replay_egress_compact,bench_native_accept_pct,100
replay_egress_compact,cell_area_um2,16979.5
replay_egress_compact,core_area_um2,87885.7
replay_egress_compact,die_area_um2,89195.2
replay_egress_compact,excepted_endpoints,7232
replay_egress_compact,exceptions,27
replay_egress_compact,hold_slack_ns,0.002907
replay_egress_compact,max_delays_ns,25.8113
replay_egress_compact,period_ns,0.6779
replay_egress_compact,power_mw,265.032
replay_egress_compact,setup_slack_ns,0.005646
replay_egress_compact,synth_cells,85316
replay_egress_compact,timed_endpoints,125298
replay_egress_compact,wire_length_um,2.28283e+06
replay_egress_eco1,bench_line_busy_pct,100
replay_egress_eco1,bench_native_accept_pct,100
replay_egress_eco1,cell_area_um2,16349.5
replay_egress_eco1,core_area_um2,100712
replay_egress_eco1,die_area_um2,102104
replay_egress_eco1,excepted_endpoints,7232
replay_egress_eco1,exceptions,27
replay_egress_eco1,hold_slack_ns,0.004268
replay_egress_eco1,max_delays_ns,25.8113
replay_egress_eco1,period_ns,0.6779
replay_egress_eco1,power_mw,251.294
replay_egress_eco1,setup_slack_ns,0.003614
replay_egress_eco1,synth_cells,85365
replay_egress_eco1,timed_endpoints,125298
replay_egress_eco1,wire_length_um,1.88401e+06
replay_egress_eco2,bench_line_busy_pct,100
replay_egress_eco2,bench_native_accept_pct,100
replay_egress_eco2,cell_area_um2,16349.5
replay_egress_eco2,core_area_um2,100712
replay_egress_eco2,die_area_um2,102104
replay_egress_eco2,excepted_endpoints,7232
replay_egress_eco2,exceptions,27
replay_egress_eco2,hold_slack_ns,0.004268
replay_egress_eco2,max_delays_ns,25.8113
replay_egress_eco2,period_ns,0.6779
replay_egress_eco2,power_mw,250.712
replay_egress_eco2,setup_slack_ns,0.003614
replay_egress_eco2,synth_cells,85387
replay_egress_eco2,timed_endpoints,125298
replay_egress_eco2,wire_length_um,1.8843e+06
