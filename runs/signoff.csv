name,figure,value
tiree_gwi,bench_idle_end_ns,245183
tiree_gwi,bench_idle_start_ns,45183
tiree_gwi,bench_pair_cycles,4623
tiree_gwi,bench_steady_end_ns,609333
tiree_gwi,bench_steady_start_ns,105158
tiree_gwi,cell_area_um2,267363
tiree_gwi,core_area_um2,6.65321e+06
tiree_gwi,die_area_um2,6.76507e+06
tiree_gwi,excepted_endpoints,556
tiree_gwi,exceptions,17
tiree_gwi,hold_slack_ns,0.061641
tiree_gwi,max_delays_ns,6
tiree_gwi,period_ns,12.12
tiree_gwi,power_mw,92.2464
tiree_gwi,setup_slack_ns,1.81155
tiree_gwi,synth_cells,13586
tiree_gwi,timed_endpoints,32732
tiree_gwi,wire_length_um,1.78739e+06
tiree_gwi_100,bench_idle_end_ns,243533
tiree_gwi_100,bench_idle_start_ns,43533
tiree_gwi_100,bench_pair_cycles,4625
tiree_gwi_100,bench_steady_end_ns,505608
tiree_gwi_100,bench_steady_start_ns,89533
tiree_gwi_100,cell_area_um2,307814
tiree_gwi_100,core_area_um2,6.65321e+06
tiree_gwi_100,die_area_um2,6.76507e+06
tiree_gwi_100,excepted_endpoints,556
tiree_gwi_100,exceptions,17
tiree_gwi_100,hold_slack_ns,0.131494
tiree_gwi_100,max_delays_ns,11
tiree_gwi_100,period_ns,10
tiree_gwi_100,power_mw,117.648
tiree_gwi_100,setup_slack_ns,0.898869
tiree_gwi_100,synth_cells,14970
tiree_gwi_100,timed_endpoints,37545
tiree_gwi_100,wire_length_um,1.89466e+06
tiree_gwi_100_eco2,bench_idle_end_ns,243533
tiree_gwi_100_eco2,bench_idle_start_ns,43533
tiree_gwi_100_eco2,bench_pair_cycles,4625
tiree_gwi_100_eco2,bench_steady_end_ns,505608
tiree_gwi_100_eco2,bench_steady_start_ns,89533
tiree_gwi_100_eco2,cell_area_um2,307814
tiree_gwi_100_eco2,core_area_um2,6.65321e+06
tiree_gwi_100_eco2,die_area_um2,6.76507e+06
tiree_gwi_100_eco2,excepted_endpoints,556
tiree_gwi_100_eco2,exceptions,17
tiree_gwi_100_eco2,hold_slack_ns,0.131494
tiree_gwi_100_eco2,max_delays_ns,11
tiree_gwi_100_eco2,period_ns,10
tiree_gwi_100_eco2,power_mw,117.648
tiree_gwi_100_eco2,setup_slack_ns,0.898869
tiree_gwi_100_eco2,synth_cells,14969
tiree_gwi_100_eco2,timed_endpoints,37545
tiree_gwi_100_eco2,wire_length_um,1.89602e+06
tiree_gwi_eco1,bench_idle_end_ns,245183
tiree_gwi_eco1,bench_idle_start_ns,45183
tiree_gwi_eco1,bench_pair_cycles,4623
tiree_gwi_eco1,bench_steady_end_ns,609333
tiree_gwi_eco1,bench_steady_start_ns,105158
tiree_gwi_eco1,cell_area_um2,267613
tiree_gwi_eco1,core_area_um2,6.65321e+06
tiree_gwi_eco1,die_area_um2,6.76507e+06
tiree_gwi_eco1,excepted_endpoints,556
tiree_gwi_eco1,exceptions,17
tiree_gwi_eco1,hold_slack_ns,0.070939
tiree_gwi_eco1,max_delays_ns,6
tiree_gwi_eco1,period_ns,12.12
tiree_gwi_eco1,power_mw,92.2567
tiree_gwi_eco1,setup_slack_ns,1.81155
tiree_gwi_eco1,synth_cells,13376
tiree_gwi_eco1,timed_endpoints,32753
tiree_gwi_eco1,wire_length_um,1.79027e+06
