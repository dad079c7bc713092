name,figure,value
rrob,bench_command_latency_cycles,4
rrob,bench_release_beats_per_cycle,0.998
rrob,bench_return_latency_cycles,6
rrob,cell_area_um2,8177.02
rrob,core_area_um2,34857.6
rrob,die_area_um2,35685.9
rrob,excepted_endpoints,252
rrob,exceptions,13
rrob,hold_slack_ns,0.010638
rrob,max_delays_ns,1.111
rrob,period_ns,1.111
rrob,power_mw,62.0277
rrob,setup_slack_ns,0.038009
rrob,synth_cells,36310
rrob,timed_endpoints,37996
rrob,wire_length_um,540946
rrob-eco,bench_command_latency_cycles,4
rrob-eco,bench_release_beats_per_cycle,0.999
rrob-eco,bench_return_latency_cycles,6
rrob-eco,cell_area_um2,8177.02
rrob-eco,core_area_um2,34857.6
rrob-eco,die_area_um2,35685.9
rrob-eco,excepted_endpoints,252
rrob-eco,exceptions,13
rrob-eco,hold_slack_ns,0.010638
rrob-eco,max_delays_ns,1.111
rrob-eco,period_ns,1.111
rrob-eco,power_mw,61.8957
rrob-eco,setup_slack_ns,0.038009
rrob-eco,synth_cells,35866
rrob-eco,timed_endpoints,37996
rrob-eco,wire_length_um,540993
