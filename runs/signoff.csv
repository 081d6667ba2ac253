name,figure,value
xtile,bench_cycles_per_vector,2
xtile,bench_rollover_cycles_per_vector,2
xtile,bench_steady_end_ns,19941.2
xtile,bench_steady_start_ns,14159.7
xtile,cell_area_um2,3780.83
xtile,core_area_um2,6768.39
xtile,die_area_um2,7181.46
xtile,excepted_endpoints,0
xtile,exceptions,2
xtile,hold_slack_ns,0.006307
xtile,period_ns,0.941
xtile,power_mw,26.1816
xtile,setup_slack_ns,-0.029209
xtile,synth_cells,22300
xtile,timed_endpoints,17016
xtile,wire_length_um,145018
