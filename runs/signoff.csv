name,figure,value
xacc,bench_cycles_per_vector,2
xacc,bench_rollover_cycles_per_vector,2
xacc,bench_steady_end_ns,19941.2
xacc,bench_steady_start_ns,14159.7
xacc,cell_area_um2,9879.8
xacc,core_area_um2,27145.9
xacc,die_area_um2,27939.6
xacc,excepted_endpoints,0
xacc,exceptions,2
xacc,hold_slack_ns,0.004017
xacc,period_ns,0.941
xacc,power_mw,55.4211
xacc,setup_slack_ns,0.012039
xacc,synth_cells,37326
xacc,timed_endpoints,65052
xacc,wire_length_um,447499
xeng,bench_cycles_per_vector,2
xeng,bench_rollover_cycles_per_vector,2
xeng,bench_steady_end_ns,19941.2
xeng,bench_steady_start_ns,14159.7
xeng,cell_area_um2,3373.29
xeng,core_area_um2,75631.2
xeng,die_area_um2,75843
xeng,excepted_endpoints,336
xeng,exceptions,8
xeng,hold_slack_ns,0.002486
xeng,max_delays_ns,10.941
xeng,period_ns,0.941
xeng,power_mw,78.7732
xeng,setup_slack_ns,0.01287
xeng,synth_cells,11226
xeng,timed_endpoints,22430
xeng,wire_length_um,262935
xtile,bench_cycles_per_vector,2
xtile,bench_rollover_cycles_per_vector,2
xtile,bench_steady_end_ns,19941.2
xtile,bench_steady_start_ns,14159.7
xtile,cell_area_um2,3765.88
xtile,core_area_um2,6844.44
xtile,die_area_um2,7258.68
xtile,excepted_endpoints,0
xtile,exceptions,2
xtile,hold_slack_ns,0.002197
xtile,period_ns,0.941
xtile,power_mw,26.2672
xtile,setup_slack_ns,0.018496
xtile,synth_cells,22665
xtile,timed_endpoints,17028
xtile,wire_length_um,148343
