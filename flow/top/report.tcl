source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set reports $::env(REPORTS)
set mode $::env(MODE)

# SLACK BY CLOCK
# Each clock's path group gives its worst and total negative setup slack; the asynchronous bounds form groups of
# their own.
set lines {}
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous}] {
    with_output_to_variable text {
        report_checks -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 \
            -format end
    }
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}]; incr count }
    }
    if {$worst eq ""} continue
    lappend lines [format "%-12s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" $group $worst $total $count]
}
set summary [open $reports/$mode.slack.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# WORST PATHS
set paths [open $reports/$mode.paths.txt w]
foreach group [lmap clock [all_clocks] { get_name $clock }] {
    with_output_to_variable text {
        report_checks -path_delay max -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1
    }
    puts $paths $text
}
with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -digits 1 }
puts $paths $text
close $paths

# AREA, CELLS AND CONGESTION
# Once, with the functional constraints. A global route of the placed design, kept out of the database, shows
# whether the strip carries the express wiring.
if {$mode eq "func"} {
    set area [open $reports/area.txt w]
    with_output_to_variable text { report_design_area }
    puts $area $text
    with_output_to_variable text { report_cell_usage }
    puts $area $text
    close $area

    global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
}
