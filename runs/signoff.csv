name,figure,value
fernie_tile,bench_cycles,6533
fernie_tile,bench_virus_end_ns,4820
fernie_tile,bench_virus_start_ns,3304
fernie_tile,cell_area_um2,6056.11
fernie_tile,core_area_um2,8199.7
fernie_tile,die_area_um2,8599.9
fernie_tile,excepted_endpoints,0
fernie_tile,exceptions,2
fernie_tile,hold_slack_ns,0.002218
fernie_tile,period_ns,0.7407
fernie_tile,power_mw,28.8422
fernie_tile,setup_slack_ns,0.009963
fernie_tile,synth_cells,23547
fernie_tile,timed_endpoints,41676
fernie_tile,wire_length_um,269873
