name,figure,value
fernie_rtr,bench_bypass_permille,833
fernie_rtr,bench_hop_permille,1000
fernie_rtr,bench_virus_from_ns,4884
fernie_rtr,bench_virus_to_ns,11592
fernie_rtr,cell_area_um2,4508.22
fernie_rtr,core_area_um2,101933
fernie_rtr,die_area_um2,102546
fernie_rtr,excepted_endpoints,276
fernie_rtr,exceptions,11
fernie_rtr,hold_slack_ns,0.001887
fernie_rtr,max_delays_ns,1.2407
fernie_rtr,period_ns,0.7407
fernie_rtr,power_mw,274.46
fernie_rtr,setup_slack_ns,0.009778
fernie_rtr,synth_cells,14197
fernie_rtr,timed_endpoints,41667
fernie_rtr,wire_length_um,911810
fernie_tile,bench_cycles,6557
fernie_tile,bench_virus_end_ns,4837
fernie_tile,bench_virus_start_ns,3322
fernie_tile,cell_area_um2,6148.08
fernie_tile,core_area_um2,8196.53
fernie_tile,die_area_um2,8596.83
fernie_tile,excepted_endpoints,0
fernie_tile,exceptions,2
fernie_tile,hold_slack_ns,0.003613
fernie_tile,period_ns,0.7407
fernie_tile,power_mw,30.6024
fernie_tile,setup_slack_ns,0.006961
fernie_tile,synth_cells,24307
fernie_tile,timed_endpoints,41772
fernie_tile,wire_length_um,297857
