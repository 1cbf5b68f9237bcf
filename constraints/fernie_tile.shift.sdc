# CLOCK
# The segment drives the tile's clk pin from scan_clk in scan mode.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds scan_en high, so every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 $ring_outputs
set_load 25 $express_outputs
set_load 10 $local_outputs
set_load 10 $status_outputs
set_load 10 $scan_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan pins
set_input_delay {*}$outside -max 4200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4200 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional pins
# Neighbours, express stages and top registers run on scan_clk too in this mode, so every other pin takes the scan budget.
set functional_inputs [concat $link_inputs $local_inputs $control_inputs]
set functional_outputs [concat $ring_outputs $express_outputs $local_outputs $status_outputs]
set_input_delay {*}$outside -max 4200 $functional_inputs
set_input_delay {*}$outside -min 0 [concat $express_inputs $control_inputs]

# Ring inputs are padded for hold below zero, as in functional mode.
set_input_delay {*}$outside -min -15 $ring_inputs
# The segment holds its local pins to 0 ps in shift mode too, so the local inputs keep the functional hold budget.
set_input_delay {*}$outside -min -9 $local_inputs
set_output_delay {*}$outside -max 4200 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
