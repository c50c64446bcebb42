name,figure,value
majorca_spe,bench_block_interval_cycles,44
majorca_spe,bench_cycles_per_sample,1.22
majorca_spe,bench_sign_latency_cycles,131
majorca_spe,cell_area_um2,20612.9
majorca_spe,core_area_um2,66994.6
majorca_spe,die_area_um2,68227.6
majorca_spe,excepted_endpoints,460
majorca_spe,exceptions,8
majorca_spe,hold_slack_ns,0.002985
majorca_spe,max_delays_ns,16
majorca_spe,period_ns,1
majorca_spe,power_mw,161.308
majorca_spe,setup_slack_ns,0.003026
majorca_spe,synth_cells,129798
majorca_spe,timed_endpoints,81174
majorca_spe,wire_length_um,1.13405e+06
