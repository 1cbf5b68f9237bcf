name,figure,value
fernie_rtr,bench_bypass_permille,833
fernie_rtr,bench_hop_permille,1000
fernie_rtr,bench_virus_from_ns,4814
fernie_rtr,bench_virus_to_ns,11522
fernie_rtr,cell_area_um2,4196.79
fernie_rtr,core_area_um2,102176
fernie_rtr,die_area_um2,102789
fernie_rtr,excepted_endpoints,270
fernie_rtr,exceptions,11
fernie_rtr,hold_slack_ns,-0.012324
fernie_rtr,max_delays_ns,1.2407
fernie_rtr,period_ns,0.7407
fernie_rtr,power_mw,265.55
fernie_rtr,setup_slack_ns,-0.014328
fernie_rtr,synth_cells,12937
fernie_rtr,timed_endpoints,39757
fernie_rtr,wire_length_um,798120
fernie_tile,bench_cycles,6533
fernie_tile,bench_virus_end_ns,4820
fernie_tile,bench_virus_start_ns,3304
fernie_tile,cell_area_um2,6179.44
fernie_tile,core_area_um2,8195.49
fernie_tile,die_area_um2,8595.57
fernie_tile,excepted_endpoints,0
fernie_tile,exceptions,2
fernie_tile,hold_slack_ns,0.004362
fernie_tile,period_ns,0.7407
fernie_tile,power_mw,29.837
fernie_tile,setup_slack_ns,0.004453
fernie_tile,synth_cells,23455
fernie_tile,timed_endpoints,41676
fernie_tile,wire_length_um,295179
