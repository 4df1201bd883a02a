name,figure,value
freesia_tm,bench_cycles,8184
freesia_tm,bench_shift_end_ns,314127
freesia_tm,bench_shift_start_ns,114127
freesia_tm,bench_throughput_permille,1000
freesia_tm,bench_workload_end_ns,71404
freesia_tm,bench_workload_start_ns,31404
freesia_tm,cell_area_um2,2.68669e+06
freesia_tm,core_area_um2,1.04269e+07
freesia_tm,die_area_um2,1.07188e+07
freesia_tm,excepted_endpoints,85118
freesia_tm,exceptions,17
freesia_tm,hold_slack_ns,0.050052
freesia_tm,max_delays_ns,35
freesia_tm,period_ns,10
freesia_tm,power_mw,160.139
freesia_tm,setup_slack_ns,0.058132
freesia_tm,synth_cells,200288
freesia_tm,timed_endpoints,244755
freesia_tm,wire_length_um,1.45649e+07
