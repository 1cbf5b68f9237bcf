# Four sessions run side by side, so each keeps to one thread whatever its command line gives.
set_thread_count 1

set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set figures [open $out/figures.txt w]

# A check line gives the figure, the side of its limit that passes (min or max), the limit and where it was found.
proc check {name value side limit where} {
    puts $::figures [format "check %s %.2f %s %.2f %s" $name $value $side $limit $where]
    flush $::figures
}

proc note {name value where} {
    puts $::figures [format "note %s %s %s" $name $value $where]
    flush $::figures
}

proc path_ends {path_end} {
    format "%s to %s" [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# NETLISTS
# Every tile copy is linked to the routed tile netlist, so paths inside the copies are timed cell by cell.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fernie_rtr

set copies [lsort [lmap cell [get_cells -filter "ref_name == fernie_tile" *] { get_full_name $cell }]]
note tile_copies [llength $copies] [join $copies ,]
foreach copy $copies {
    if {![get_property [get_cells $copy] is_hierarchical]} { error "$copy is not linked to the tile netlist" }
}

# PARASITICS
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach copy $::env(TILE_SPEF_COPIES) { read_spef -path $copy $::env(TILE_SPEF) }
}
read_parasitics

# CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival, which the constraints pick from the
# extracted tree when they are read. Sign-off times the top with the tiles as blocks, whose registers take no part
# in that mean, so the tile copies' registers are hidden from the pick while the constraints are read. The
# parasitics are read again afterwards, because a port load set after them can otherwise be timed without its wire.
proc outside_copies {args} {
    incr ::register_queries
    lmap object [flat_all_registers {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] in $::copies} continue
        set object
    }
}
set ::register_queries 0
set ::clock_tree_built 1
rename ::all_registers ::flat_all_registers
rename outside_copies ::all_registers
read_sdc $::env(FLAT_SDC)
rename ::all_registers {}
rename ::flat_all_registers ::all_registers
if {!$::register_queries} { error "the constraints picked their reference registers by other means" }
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# A driver whose net has no load is left out of the extraction and needs no parasitics. Every other driver
# must have them, or its wire is timed as ideal.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no parasitic annotation summary in: $text"
}
set missing {}
set dangling {}
set listing 0
foreach line [split $text \n] {
    if {[string match "Found *" $line]} {
        set listing [expr {![string match "*partially*" $line]}]
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver $name is neither a pin nor a port" }

    # The load count of the net report goes across the tile boundaries and includes ports.
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
        with_output_to_variable report { report_net [get_full_name $net] }
        if {![regexp {Number of loads: (\d+)} $report -> loads]} { error "no load count for the net of $name" }
    }
    if {$loads == 0} {
        lappend dangling $name
    } else {
        lappend missing $name
    }
}
if {[llength $dangling] + [llength $missing] != $unannotated} {
    error "read [llength $dangling] drivers without load and [llength $missing] others of $unannotated unannotated"
}
check unannotated_drivers [llength $missing] max 0 [expr {[llength $missing] ? [join [lrange $missing 0 4] ,] : "-"}]
check partially_annotated_drivers $partial max 0 -
note drivers_without_load [llength $dangling] [expr {[llength $dangling] ? [join $dangling ,] : "-"}]

# SLACK
set paths $out/paths.rpt
foreach side {max min} name {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "no $name path found" }
    check ${name}_ps [get_property $worst slack] min 0 [path_ends $worst]
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 >> $paths
    report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 2 >> $paths
}

# CLOCK ARRIVAL
# Each register counts at the rising edge of its clock, midway between its early and late arrival. Cells that
# drive a clock (gates, dividers) are no registers of the tree.
proc latency {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# PORT REGISTERS
# Registers behind a port that has a delay against a clock. The clock inputs, the ports held by case analysis and
# the asynchronous resets carry no such delay. scan_en has one in shift mode, so there every scan flop counts.
set unbudgeted [dict create func {clk pclk scan_clk scan_mode scan_en rst_n presetn} \
                    shift {clk pclk scan_clk scan_mode rst_n presetn}]
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in [dict get $unbudgeted $mode]} continue
    set port
}]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}

# PORT REGISTER SKEW
# Each port register is held to the mean that the port budgets count from, that of the top's own registers. The
# bound is the larger of 30 ps and 5% of the clock's period.
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers of a tile that its sign-off lists as clocked apart, named as inside the tile. They are reported on their
# own and left out of the bound, and a name that matches no register fails the check.
set offset_names $::env(FLAT_OFFSETS)
proc clocked_apart {register} {
    set parts [split $register /]
    if {[llength $parts] < 2 || [lindex $parts 0] ni $::copies} { return "" }
    set inside [join [lrange $parts 1 end] /]
    foreach name $::offset_names {
        if {[string match $name $inside]} { return $name }
    }
    return ""
}

set means {}
set offset_found {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set own {}
    set on_ports {}
    set apart {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[drives_clock $cell]} continue
        set value [latency $pin $clock]
        if {$value eq ""} { error "no rising arrival of $name at [get_full_name $pin]" }
        lappend all $value
        set register [get_full_name $cell]
        if {[lindex [split $register /] 0] ni $copies} { lappend own $value }
        set listed [clocked_apart $register]
        if {$listed ne ""} {
            dict set offset_found $listed 1
            dict set apart $register $value
            continue
        }
        if {[dict exists $port_registers $register]} { dict set on_ports $register $value }
    }
    if {![llength $own]} { error "$name clocks no register outside the tile copies" }
    if {![dict size $on_ports]} { error "$name clocks no port register" }
    set reference [mean $own]
    dict set means $name $reference
    note mean_arrival_${name}_ps [format %.2f $reference] "[llength $own] registers outside the tile copies"
    note mean_arrival_flat_${name}_ps [format %.2f [mean $all]] "[llength $all] registers"

    set values [dict values $on_ports]
    note port_registers_${name} [dict size $on_ports] [format "mean %.2f ps, %.2f to %.2f ps" [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set furthest 0.0
    set where -
    dict for {register value} $on_ports {
        if {abs($value - $reference) > $furthest} {
            set furthest [expr {abs($value - $reference)}]
            set where [format "%s at %.2f" $register $value]
        }
    }
    set bound [expr {max(30.0, 0.05 * [get_property $clock period])}]
    check port_skew_${name}_ps $furthest max $bound $where
    if {[dict size $apart]} {
        set leads [lmap value [dict values $apart] { expr {$reference - $value} }]
        note offset_registers_${name} [dict size $apart] [format "clocked %.2f to %.2f ps before the mean" \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}
foreach listed $offset_names {
    if {![dict exists $offset_found $listed]} { error "the offset register name $listed matches no tile register" }
}

# CLOCK TO PIN
# Every east_ and west_ output leaves a flop. The abutting segment takes 300 ps after the mean clock arrival for
# its own input, so the output must be at its pin by then.
if {$mode eq "func"} {
    set outputs [get_ports -filter "direction == output" {east_* west_*}]
    set arrivals {}
    set starts {}
    foreach path_end [find_timing_paths -path_delay max -to $outputs -group_path_count [llength $outputs] \
                          -endpoint_path_count 1] {
        if {[get_name [get_property $path_end endpoint_clock]] ne "clk"} continue
        set port [get_full_name [get_property $path_end endpoint]]
        dict set arrivals $port [get_property $path_end arrival]
        dict set starts $port [get_full_name [get_property $path_end startpoint]]
    }
    if {[dict size $arrivals] != [llength $outputs]} {
        error "[dict size $arrivals] of [llength $outputs] east and west outputs have a path from clk"
    }
    set reference [dict get $means clk]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $arrivals]
    set latest [lindex $ranked 0]
    check clock_to_pin_ps [expr {[lindex $ranked 1] - $reference}] max 300 "[dict get $starts $latest] to $latest"
    set file [open $paths a]
    puts $file "\nClock to pin of the east and west outputs from the mean arrival of clk ([format %.2f $reference] ps)"
    foreach {port arrival} [lrange $ranked 0 39] { puts $file [format "%8.2f  %s" [expr {$arrival - $reference}] $port] }
    close $file
    report_checks -path_delay max -to [get_ports $latest] -fields {slew cap fanout} -digits 2 >> $paths
}

# HOLD INSIDE EACH TILE
foreach copy $copies {
    set cells [get_cells $copy/*]
    set worst [lindex [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 \
                           -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "no hold path inside $copy" }
    check tile_hold_${copy}_ps [get_property $worst slack] min 0 [path_ends $worst]
}

puts $figures done
close $figures
