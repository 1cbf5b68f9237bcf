source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 22.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Shift mode: both root muxes pass scan_clk to the clk and pclk trees, and the resets are held inactive inside.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk scan_clk}]
set_load 3.0 [get_ports -filter "direction == output" {east_* west_*}]
set_load 4.0 [get_ports -filter "direction == output" local*]
set_load 6.0 [get_ports -filter "direction == output" {apb_* scan_out*}]

# SCAN_CLK: SCAN PORTS
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_edge -max 4000.0 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0.0 [get_ports scan_out*]

# SCAN_CLK: FUNCTIONAL PORTS
# scan_en is left free, so the capture cycle is timed too. The functional ports then reach scan flops and take the
# scan ports' 4 ns, because in a test the neighbouring segments, the cores and the APB master run on the same scan
# clock.
set functional_inputs [get_ports -filter "direction == input" {east_* west_* local* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {east_* west_* local* apb_*}]
set_input_delay {*}$scan_edge -max 4000.0 $functional_inputs
set_input_delay {*}$scan_edge -min 0.0 $functional_inputs
set_output_delay {*}$scan_edge -max 4000.0 $functional_outputs
set_output_delay {*}$scan_edge -min 0.0 $functional_outputs

# RESETS
# rst_n and presetn are asynchronous and reach only their reset synchronizers, which time the release
# themselves. The bound keeps the wire from the south-edge pin short.
set_max_delay 500.0 -from [get_ports {rst_n presetn}]
# An asynchronous reset input has no hold relation to the scan clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
