source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
file mkdir $reports

proc write_quietly {file lines} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}

# PARASITICS
# Sign-off's extraction of the final layout. ASAP7 has one set of extraction rules, so every corner reads it.
read_spef $::env(SPEF)
read_constraints

# TIMING
set slack_lines [slack_report]
write_quietly $reports/final.slack.txt $slack_lines
write_quietly $reports/final.window.txt [window_report]
write_quietly $reports/final.clock.txt [clock_report [dict create ss $::env(TILE_SS_LIB) ff $::env(TILE_FF_LIB)]]
report_checks -path_delay max -scenes func_ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final.setup.rpt
report_checks -path_delay min -scenes {func_ss func_ff shift_ss shift_ff} -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt

# CLOCK TO PIN
# The abutting segment's input budget takes every link output 300 ps after the mean clk edge, so each must reach its
# pin by then; the output's own setup check allows more.
set clock_mean [mean [dict values [register_latencies func_ss clk]]]
set clock_to_pin 0.0
set clock_to_pin_port ""
foreach port [get_ports -filter "direction == output" {east_* west_*}] {
    with_output_to_variable text { report_arrival -scene func_ss -digits 3 $port }
    if {![regexp {\(clk \^\) r [-0-9.]+:(-?[0-9.]+) f [-0-9.]+:(-?[0-9.]+)} $text -> rise fall]} continue
    set delay [expr {max($rise, $fall) - $clock_mean}]
    if {$delay > $clock_to_pin} {
        set clock_to_pin $delay
        set clock_to_pin_port [get_name $port]
    }
}
if {$clock_to_pin_port eq ""} { error "no link output has a clk arrival" }

# POWER GRID
# The platform gives M8 and M9 no resistance, which stops the grid analysis. They take the extraction rules'
# values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set grid_lines {}
foreach net {VDD VSS} {
    with_output_to_variable text {
        analyze_power_grid -net $net -corner func_ss -voltage_file $reports/final.$net.voltage.csv
    }
    puts $text
    foreach line [split $text \n] {
        if {[regexp {^\s*(Worstcase voltage|Average voltage|Worstcase IR drop|Percentage drop)\s*:\s*(.*)$} $line -> key value]} {
            lappend grid_lines [format "%s %-18s %s" $net $key [string trim $value]]
        }
    }
}
write_quietly $reports/final.grid.txt $grid_lines

# AREA AND CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The ECO stage gives the count of the routed database that it passed on.
set file [open $reports/eco.summary.txt]
if {![regexp {router violations ([0-9]+)} [read $file] -> router_violations]} { error "no router violation count" }
close $file

# SUMMARY
set summary {}
foreach scene {func_ss func_ff shift_ss shift_ff} {
    lappend summary [format "%s_setup_ps %.1f" $scene [worst_slack -max -scene $scene]]
    lappend summary [format "%s_hold_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
lappend summary [format "link_clock_to_pin_ps %.1f" $clock_to_pin]
lappend summary "router_violations $router_violations" "top_cells $cells" [format "top_cell_area_um2 %.1f" $area]
lappend summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
lappend summary {*}$grid_lines
write_quietly $reports/final.summary.txt $summary
write_quietly $reports/final.clock_to_pin.txt [list [format "%.1f ps to %s after the mean clk arrival of %.1f ps at func SS" \
    $clock_to_pin $clock_to_pin_port $clock_mean]]
report_design_area
