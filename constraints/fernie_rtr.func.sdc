source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 22.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Functional mode: both root muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# CLK: RING AND EXPRESS PORTS
set clk_edge [at_mean_arrival clk]
set link_inputs [get_ports -filter "direction == input" {east_* west_*}]
set link_outputs [get_ports -filter "direction == output" {east_* west_*}]
set_input_delay {*}$clk_edge -max 300.0 $link_inputs
set_input_delay {*}$clk_edge -min 0.0 $link_inputs
set_output_delay {*}$clk_edge -max 300.0 $link_outputs
set_output_delay {*}$clk_edge -min 0.0 $link_outputs

# CLK: LOCAL PORTS
set local_inputs [get_ports -filter "direction == input" local*]
set local_outputs [get_ports -filter "direction == output" local*]
set_input_delay {*}$clk_edge -max 480.0 $local_inputs
set_input_delay {*}$clk_edge -min 0.0 $local_inputs
set_output_delay {*}$clk_edge -max 480.0 $local_outputs
set_output_delay {*}$clk_edge -min 0.0 $local_outputs

# PCLK: APB
set pclk_edge [at_mean_arrival pclk]
set_input_delay {*}$pclk_edge -max 4000.0 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$pclk_edge -max 4000.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports -filter "direction == output" apb_*]

# CLK AND PCLK CROSSINGS
# Configuration words go from pclk to clk by request and acknowledge. Each word stays still until its request has
# passed a two-flop synchronizer, so one clk period bounds every bit of it.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The bound above stands for setup. Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Counter snapshots go from clk to pclk the same way and get the same bound, as do the synchronized status flags.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The bound above stands for setup. Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n and presetn are asynchronous and reach only their reset synchronizers, which time the release
# themselves. The bound keeps the wire from the south-edge pin short.
set_max_delay 500.0 -from [get_ports {rst_n presetn}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# SCAN PORTS
# The scan ports carry nothing in functional mode, yet each keeps a delay against the clock of its chain. Bits 0 to
# 50 run on clk and take the 300 ps of the link ports; bit 51, the chain of the pclk tree, takes the 4 ns of APB.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set bit 0} {$bit < 51} {incr bit} {
    lappend clk_scan_inputs "scan_in\[$bit\]"
    lappend clk_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$clk_edge -max 300.0 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max 300.0 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_edge -max 4000.0 [get_ports {scan_in[51]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[51]}]
set_output_delay {*}$pclk_edge -max 4000.0 [get_ports {scan_out[51]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[51]}]
