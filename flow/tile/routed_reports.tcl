# Timing on the extracted wires of a routed stage, its clock tree, area and router markers; needs stage, reports,
# output (the stage's files without extension) and violations.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
read_modes

set figures [slack_figures]
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -scenes {ss ff shift_ss shift_ff} -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
lappend figures \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]

# CLOCK TREE
source $::env(FLOW_COMMON)/clock_report.tcl
lappend figures {*}[clock_report $reports/${stage}_clock_tree.txt clk {ss ff}]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures route_violations $violations cells $cells cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100 * $area / $core_area}]]
report_wire_length -summary -detailed_route

set summary [open $reports/$stage.summary.txt w]
foreach {key value} $figures { puts $summary "$key $value" }
close $summary
print_figures $figures
