name,figure,value
fernie_tile,cell_area_um2,5919.29
fernie_tile,core_area_um2,8216.56
fernie_tile,die_area_um2,8617.22
fernie_tile,hold_slack_ns,0.002529
fernie_tile,period_ns,0.7407
fernie_tile,power_mw,28.1995
fernie_tile,setup_slack_ns,0.004991
fernie_tile,synth_cells,23880
