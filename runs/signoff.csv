name,figure,value
rrob,bench_command_latency_cycles,4
rrob,bench_release_beats_per_cycle,1
rrob,bench_return_latency_cycles,6
rrob,cell_area_um2,8154.04
rrob,core_area_um2,34857.6
rrob,die_area_um2,35685.9
rrob,excepted_endpoints,252
rrob,exceptions,13
rrob,hold_slack_ns,0.006041
rrob,max_delays_ns,1.111
rrob,period_ns,1.111
rrob,power_mw,45.1951
rrob,setup_slack_ns,0.092364
rrob,synth_cells,37157
rrob,timed_endpoints,39250
rrob,wire_length_um,623439
rrob_1g,bench_command_latency_cycles,4
rrob_1g,bench_release_beats_per_cycle,0.999
rrob_1g,bench_return_latency_cycles,6
rrob_1g,cell_area_um2,8154.04
rrob_1g,core_area_um2,34857.6
rrob_1g,die_area_um2,35685.9
rrob_1g,excepted_endpoints,252
rrob_1g,exceptions,13
rrob_1g,hold_slack_ns,0.006041
rrob_1g,max_delays_ns,1
rrob_1g,period_ns,1
rrob_1g,power_mw,47.2464
rrob_1g,setup_slack_ns,0.041364
rrob_1g,synth_cells,37157
rrob_1g,timed_endpoints,39250
rrob_1g,wire_length_um,623439
rrob_wide,bench_command_latency_cycles,4
rrob_wide,bench_release_beats_per_cycle,0.999
rrob_wide,bench_return_latency_cycles,6
rrob_wide,cell_area_um2,8293.47
rrob_wide,core_area_um2,34845.3
rrob_wide,die_area_um2,35673.4
rrob_wide,excepted_endpoints,252
rrob_wide,exceptions,13
rrob_wide,hold_slack_ns,0.006077
rrob_wide,max_delays_ns,1
rrob_wide,period_ns,1
rrob_wide,power_mw,47.5504
rrob_wide,setup_slack_ns,0.032929
rrob_wide,synth_cells,37157
rrob_wide,timed_endpoints,39266
rrob_wide,wire_length_um,665335
