name,figure,value
rrob,bench_command_latency_cycles,4
rrob,bench_release_beats_per_cycle,1
rrob,bench_return_latency_cycles,6
rrob,cell_area_um2,8241.05
rrob,core_area_um2,34857.6
rrob,die_area_um2,35685.9
rrob,excepted_endpoints,27249
rrob,exceptions,14
rrob,hold_slack_ns,0.005521
rrob,max_delays_ns,11.111
rrob,period_ns,1.111
rrob,power_mw,45.2688
rrob,setup_slack_ns,0.071917
rrob,synth_cells,37540
rrob,timed_endpoints,49365
rrob,wire_length_um,628572
rrob_1g,bench_command_latency_cycles,4
rrob_1g,bench_release_beats_per_cycle,0.999
rrob_1g,bench_return_latency_cycles,6
rrob_1g,cell_area_um2,8241.05
rrob_1g,core_area_um2,34857.6
rrob_1g,die_area_um2,35685.9
rrob_1g,excepted_endpoints,27249
rrob_1g,exceptions,14
rrob_1g,hold_slack_ns,0.005521
rrob_1g,max_delays_ns,11
rrob_1g,period_ns,1
rrob_1g,power_mw,47.3245
rrob_1g,setup_slack_ns,0.020917
rrob_1g,synth_cells,37540
rrob_1g,timed_endpoints,49365
rrob_1g,wire_length_um,628572
rrob_wide,bench_command_latency_cycles,4
rrob_wide,bench_release_beats_per_cycle,0.999
rrob_wide,bench_return_latency_cycles,6
rrob_wide,cell_area_um2,8399.48
rrob_wide,core_area_um2,34845.3
rrob_wide,die_area_um2,35673.4
rrob_wide,excepted_endpoints,27273
rrob_wide,exceptions,14
rrob_wide,hold_slack_ns,0.002338
rrob_wide,max_delays_ns,11
rrob_wide,period_ns,1
rrob_wide,power_mw,47.7339
rrob_wide,setup_slack_ns,0.036913
rrob_wide,synth_cells,37540
rrob_wide,timed_endpoints,49389
rrob_wide,wire_length_um,671655
