name,figure,value
ppe,bench_contexts,6
ppe,bench_idle_end_ns,10974.4
ppe,bench_idle_start_ns,974.375
ppe,bench_message_cycles,8
ppe,bench_quarter_end_ns,9479.38
ppe,bench_quarter_message_cycles,31.9149
ppe,bench_quarter_start_ns,1979.38
ppe,bench_workload_end_ns,18229.4
ppe,bench_workload_start_ns,3229.38
ppe,cell_area_um2,7519.94
ppe,core_area_um2,25474.2
ppe,die_area_um2,26901.8
ppe,excepted_endpoints,1594
ppe,exceptions,8
ppe,hold_slack_ns,0.001265
ppe,max_delays_ns,12.25
ppe,message_rate_vs_stated,1
ppe,period_ns,1.25
ppe,power_mw,18.0109
ppe,setup_slack_ns,0.003064
ppe,synth_cells,39356
ppe,timed_endpoints,37354
ppe,wire_length_um,664266
