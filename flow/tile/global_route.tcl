source $::env(FLOW_COMMON)/modes.tcl
set reports $::env(REPORTS)
file mkdir $reports

# GLOBAL ROUTE
# Signals stay on M2 to M6, and M6 is shared with the supply straps. global_route stops on overflow, so a
# congested placement never reaches detailed routing.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
read_modes
print_figures [slack_figures]

# REPAIR ON GLOBAL ROUTES
source $::env(REPAIR_HOOK)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
read_modes
set figures [slack_figures]
print_figures $figures
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute.setup.rpt
report_checks -path_delay min -scenes {ss ff shift_ss shift_ff} -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/groute.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute.electrical.rpt
report_wire_length -summary -global_route
report_design_area
set summary [open $reports/groute.summary.txt w]
foreach {key value} $figures { puts $summary "$key $value" }
close $summary
write_db $::env(STAGE_OUTPUT)

# JUDGEMENT
# Detailed routing gains a little setup over global routes, never tens of picoseconds, so a tile that misses by more
# than 3% of the period here stops, and the paths above say why.
set period 740.7
set worst [worst_slack -max -scene ss]
if {$worst < -0.03 * $period} {
    error [format "setup slack %.1f ps at global route is over 3%% of the period: see $reports/groute.setup.rpt" $worst]
}
# The local pin paths are kept from every repair (global_place.tcl), so their hold rests on the early clock branch
# alone. Their misses are reported here and judged at sign-off; a miss anywhere else stops the tile. The worst ends
# one more than the boundary registers hold at least one other end.
source $::env(FLOW_LEVEL)/local_boundary.tcl
set boundary [local_boundary 1]
set local_ends {}
foreach inst [concat [dict get $boundary registers] [dict get $boundary gated]] {
    dict set local_ends [get_full_name [get_cells [$inst getName]]]/D 1
}
foreach scene $scenes {
    set hold [worst_slack -min -scene $scene]
    if {$hold >= 0} continue
    set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -format end -group_path_count [expr {[dict size $local_ends] + 1}]
    }
    set_mode func
    set other ""
    set local_misses 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end slack]} continue
        if {[dict exists $local_ends $end]} {
            if {$slack < 0} { incr local_misses }
        } elseif {$other eq "" || $slack < $other} {
            set other $slack
        }
    }
    puts [format "hold in %s: worst %.1f ps, %d local pin ends miss, worst other end %s ps" $scene $hold \
        $local_misses $other]
    if {$other ne "" && $other < 0} {
        error [format "hold slack %.1f ps in $scene at global route: see $reports/groute.hold.rpt" $other]
    }
}
