name,figure,value
evb,bench_cycles,28784
evb,bench_latency_cycles,14
evb,bench_workload_beats_per_kcycle,785
evb,bench_workload_dropped,0
evb,cell_area_um2,1.29995e+06
evb,core_area_um2,5.15955e+06
evb,die_area_um2,5.2394e+06
evb,excepted_endpoints,27616
evb,exceptions,10
evb,hold_slack_ns,0.033261
evb,max_delays_ns,72.4995
evb,period_ns,8.333
evb,power_mw,31.2958
evb,setup_slack_ns,0.939552
evb,synth_cells,38569
evb,timed_endpoints,129804
evb,wire_length_um,4.61215e+06
evb-evict,bench_cycles,28784
evb-evict,bench_latency_cycles,14
evb-evict,bench_workload_beats_per_kcycle,785
evb-evict,bench_workload_dropped,0
evb-evict,cell_area_um2,1.28128e+06
evb-evict,core_area_um2,5.15955e+06
evb-evict,die_area_um2,5.2394e+06
evb-evict,excepted_endpoints,27192
evb-evict,exceptions,10
evb-evict,hold_slack_ns,0.036309
evb-evict,max_delays_ns,72.4995
evb-evict,period_ns,8.333
evb-evict,power_mw,37.2285
evb-evict,setup_slack_ns,0.833318
evb-evict,synth_cells,38407
evb-evict,timed_endpoints,127779
evb-evict,wire_length_um,4.61631e+06
