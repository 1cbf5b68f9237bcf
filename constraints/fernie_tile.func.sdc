# CLOCK
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift is off in functional mode, so the scan flops and clock gates take their data and enable pins.
set_case_analysis 0 [get_ports scan_en]

# PORTS
set link_inputs     [get_ports -filter "direction == input"  {ring_east_* ring_west_* express_east_* express_west_*}]
set ring_inputs     [get_ports -filter "direction == input"  {ring_east_* ring_west_*}]
set express_inputs  [get_ports -filter "direction == input"  {express_east_* express_west_*}]
set ring_outputs    [get_ports -filter "direction == output" {ring_east_* ring_west_*}]
set express_outputs [get_ports -filter "direction == output" {express_east_* express_west_*}]
set local_inputs    [get_ports -filter "direction == input"  local_*]
set local_outputs   [get_ports -filter "direction == output" local_*]
set control_inputs  [get_ports {rst_n tile_index* segment_base* ring_last_id* dead_mask* inject_enable relearn}]
set status_outputs  [get_ports {status_* event_*}]
set scan_inputs     [get_ports {scan_in* scan_en}]
set scan_outputs    [get_ports scan_out*]

# DRIVERS AND LOADS
# Every data input comes from a flop in a neighbour tile, an express stage, the core or a top register.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 $ring_outputs
set_load 25 $express_outputs
set_load 10 $local_outputs
set_load 10 $status_outputs
set_load 10 $scan_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ring and express links
# Ring inputs are padded for hold against 15 ps below zero. At the segment edge the top's port buffer and clock
# derates leave about 30 ps more hold than the tile pads for at -40 ps (top-t23 at shift FF), and between tiles
# more than 80 ps.
set_input_delay {*}$outside -max 340 $link_inputs
set_input_delay {*}$outside -min 0 $express_inputs
set_input_delay {*}$outside -min -15 $ring_inputs

# The end tiles take the flit's control bits and the credits from the segment pins 300 ps after the mean, behind a
# port buffer and the top's clock derates (top-t23 missed them by up to 22.3 ps at 340 ps), so they keep 375 ps
# outside, as the express side inputs below. The express control bits and adv reach the route unit's pending
# advertisement behind hold pads that the top does not need: east_express7_in_alive missed setup by 21.9 ps in flat
# timing with 29.3 ps of hold at FF, where the tile read 8.2 ps of setup at 375 ps (tile-t11, top-t26), so they keep
# 400 ps and the tile's repair takes those pads out.
set_input_delay {*}$outside -max 375 [get_ports {ring_east_in_side* ring_west_in_side* ring_*_in_vc ring_*_in_valid
    ring_*_in_alive ring_*_out_credit*}]
set_input_delay {*}$outside -max 400 [get_ports {express_*_in_vc express_*_in_valid express_*_in_alive
    express_*_in_adv*}]
set_output_delay {*}$outside -max 340 [concat $ring_outputs $express_outputs]
set_output_delay {*}$outside -min 0 [concat $ring_outputs $express_outputs]

# The top adds up to 76 ps between an adv pin and the segment edge at SS (top-r3), so the tile delivers adv by
# 224 ps after the mean for the 300 ps clock-to-pin that the abutting segment assumes (740.7 - 22 - 224 = 495).
set_output_delay {*}$outside -max 495 [get_ports {express_east_out_adv* express_west_out_adv*}]

# The end tiles take side from the segment pins 300 ps after the mean, plus 35 ps of port buffer and wire and about
# 36 ps that the top's clock derates take from the tile clock at SS (top-r3), so the tile keeps 375 ps outside.
set_input_delay {*}$outside -max 375 [get_ports {express_east_in_side* express_west_in_side*}]

# local port
# The local budgets carry the top's share of the segment's 480 ps, so that this level passes only where the
# segment's local pins can. They follow from the slack that the top and this level each leave on every local group
# of the last run pair (plan, Tile budgets of the local port). Setup is taken at SS and hold at FF, where each binds.
set_input_delay {*}$outside -max 545 $local_inputs
set_input_delay {*}$outside -min -9 $local_inputs
set_output_delay {*}$outside -max 520 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

# configuration, reset, status and events
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 300 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan pins
# In functional mode the chain ends carry only the last flop of each chain, so they keep the budget of the top registers.
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
