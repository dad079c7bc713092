name,figure,value
rrob,bench_command_latency_cycles,4
rrob,bench_release_beats_per_cycle,1
rrob,bench_return_latency_cycles,6
rrob,cell_area_um2,8407.89
rrob,core_area_um2,34857.6
rrob,die_area_um2,35685.9
rrob,excepted_endpoints,252
rrob,exceptions,13
rrob,hold_slack_ns,0.012366
rrob,max_delays_ns,1.111
rrob,period_ns,1.111
rrob,power_mw,61.7924
rrob,setup_slack_ns,0.043525
rrob,synth_cells,35866
rrob,timed_endpoints,38204
rrob,wire_length_um,557477
