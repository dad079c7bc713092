name,figure,value
rrob,bench_command_latency_cycles,4
rrob,bench_release_beats_per_cycle,1
rrob,bench_return_latency_cycles,6
rrob,cell_area_um2,7916.4
rrob,core_area_um2,34857.6
rrob,die_area_um2,35685.9
rrob,excepted_endpoints,252
rrob,exceptions,13
rrob,hold_slack_ns,0.006348
rrob,max_delays_ns,1.111
rrob,period_ns,1.111
rrob,power_mw,45.8823
rrob,setup_slack_ns,0.046848
rrob,synth_cells,35939
rrob,timed_endpoints,38220
rrob,wire_length_um,545252
