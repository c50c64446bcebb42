name,figure,value
majorca_spe,bench_block_interval_cycles,42
majorca_spe,bench_cycles_per_sample,1.22
majorca_spe,bench_sign_latency_cycles,127
majorca_spe,cell_area_um2,21330.6
majorca_spe,core_area_um2,66994.6
majorca_spe,die_area_um2,68227.6
majorca_spe,excepted_endpoints,460
majorca_spe,exceptions,9
majorca_spe,hold_slack_ns,0.005126
majorca_spe,max_delays_ns,16
majorca_spe,period_ns,1
majorca_spe,power_mw,162.138
majorca_spe,setup_slack_ns,0.009211
majorca_spe,synth_cells,132905
majorca_spe,timed_endpoints,82976
majorca_spe,wire_length_um,1.14004e+06
