name,figure,value
tiree_gwi,bench_idle_end_ns,245183
tiree_gwi,bench_idle_start_ns,45183
tiree_gwi,bench_pair_cycles,4623
tiree_gwi,bench_steady_end_ns,609333
tiree_gwi,bench_steady_start_ns,105158
tiree_gwi,cell_area_um2,264412
tiree_gwi,core_area_um2,6.64364e+06
tiree_gwi,die_area_um2,6.75543e+06
tiree_gwi,excepted_endpoints,550
tiree_gwi,exceptions,17
tiree_gwi,hold_slack_ns,0.105319
tiree_gwi,max_delays_ns,6
tiree_gwi,period_ns,12.12
tiree_gwi,power_mw,94.7388
tiree_gwi,setup_slack_ns,1.10128
tiree_gwi,synth_cells,13305
tiree_gwi,timed_endpoints,32273
tiree_gwi,wire_length_um,1.81209e+06
