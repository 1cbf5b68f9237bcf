source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement
set reports $::env(REPORTS)
set mode $::env(MODE)
file mkdir $reports

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$mode.electrical.rpt
set figures [list \
    wns_ps [format %.1f [worst_slack -max]] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    hold_ps [format %.1f [worst_slack -min]]]

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set gates 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[$master findMTerm SI] ne "NULL"} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match *_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures cells $cells flops $flops clock_gates $gates \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $area] core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100 * ($area + $tap_area) / $core_area}]]

# MIDDLE OF THE CORE
# Share of the clock gates that lie under the denser straps of the middle half.
set inside 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x [expr {([lindex [$inst getLocation] 0] - [$core xMin]) / double([$core dx])}]
    set y [expr {([lindex [$inst getLocation] 1] - [$core yMin]) / double([$core dy])}]
    if {$x >= 0.25 && $x <= 0.75 && $y >= 0.25 && $y <= 0.75} { incr inside }
}
lappend figures clock_gates_middle_pct [format %.1f [expr {100.0 * $inside / max(1, $gates)}]]

# TOOL REPORTS
# Failing paths by cause and a routability trial, where the tools offer them.
if {[info exists ::env(PLACED_REPORT_HOOK)]} {
    source $::env(PLACED_REPORT_HOOK)
}

set summary [open $reports/$mode.summary.txt w]
foreach {key value} $figures {
    puts $summary "$key $value"
    puts "$key $value"
}
close $summary
