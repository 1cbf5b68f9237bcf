# CLOCK TREE FIGURES
# Latencies are those of the rising edge, midway between its early and late arrival, as the port budgets count them.
# A tile's registers are clocked at its pin's latency plus the insertion delay of its ordinary registers.

proc rise_latency {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# A clock tree path of the tile's model at the given slew of its clock pin: a scalar, or a table over the pin's
# transition that is interpolated.
proc tree_path {library text kind slew} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\x7d\]*cell_rise\\s*\\((\\w+)\\)\[^\x7d\]*values\\s*\\(\\s*\"(\[^\"\]+)\""
    if {![regexp $pattern $text -> template values]} { error "no ${kind}_clock_tree_path on the clock pin" }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set pattern "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\\x7b\[^\x7d\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\""
    if {![regexp $pattern $library -> index]} { error "no template $template" }
    set index [split [string map {" " ""} $index] ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}
}

# How far the mean of the tile's ordinary registers lies before its latest register at a corner, from the tile
# run's clock report. The registers of the local port's early branch are left out of that mean, and the model's
# shortest clock tree path now runs to them, so the midpoint of the model's paths would read the insertion about
# 30 ps short at SS.
proc ordinary_gap {corner} {
    if {![info exists ::tile_gaps]} {
        set file [open $::env(TILE_CLOCK_REPORT)]
        set ::tile_gaps [dict create]
        foreach line [split [read $file] \n] {
            if {[regexp {^ordinary_mean_(\w+)_ps\s+(-?[0-9.]+)$} $line -> at value]} {
                dict set ::tile_gaps $at mean $value
            } elseif {[regexp {^(\w+)_ordinary_max_ps\s+(-?[0-9.]+)$} $line -> at value]} {
                dict set ::tile_gaps $at max $value
            }
        }
        close $file
    }
    if {![dict exists $::tile_gaps $corner max] || ![dict exists $::tile_gaps $corner mean]} {
        error "$::env(TILE_CLOCK_REPORT): no ordinary register mean and maximum at $corner"
    }
    expr {[dict get $::tile_gaps $corner max] - [dict get $::tile_gaps $corner mean]}
}

# The tile's insertion delay at the given pin slew: the mean arrival of its ordinary registers, which is the
# model's longest clock tree path less the gap that the tile run records.
proc tile_insertion {lib slew} {
    if {![info exists ::tile_libraries($lib)]} {
        set file [open $lib]
        set ::tile_libraries($lib) [read $file]
        close $file
    }
    set library $::tile_libraries($lib)
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $library found]} { error "$lib: no clock pin clk" }
    set pin [string range $library [lindex $found 0] [lindex $found 0]+20000]
    set corner [expr {$lib eq $::env(TILE_FF_LIB) ? "ff" : "ss"}]
    expr {[tree_path $library $pin max $slew] - [ordinary_gap $corner]}
}

# The mean latency of a clock's registers in a scene, and the latencies, as a list. Macros and clock gates are no
# registers here.
proc register_latencies {scene clock} {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set latency [rise_latency $pin $scene $clock]
        if {$latency eq ""} continue
        dict set latencies [get_full_name $cell] $latency
    }
    return $latencies
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# How far a tile's registers lie behind the mean of the top's registers in a scene; empty if the clock misses it.
proc tile_offset {tile scene clock mean lib} {
    set pin [get_pins $tile/clk]
    set latency [rise_latency $pin $scene $clock]
    if {$latency eq ""} { return "" }
    expr {$latency + [tile_insertion $lib [get_property $pin slew_max_rise]] - $mean}
}

# Registers that a timed port reaches or that reach one. Clock, reset and case-analysis ports carry no budget.
proc port_registers {mode} {
    set quiet {clk pclk scan_clk scan_mode rst_n presetn}
    if {$mode eq "func"} { lappend quiet scan_en }
    set inputs [lmap port [all_inputs] { if {[get_name $port] in $quiet} continue; set port }]
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only] { dict set found [get_full_name [$pin instance]] 1 }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}

# One block of lines for each scene and clock: the registers' latencies, the port registers furthest from their
# mean, and each tile's registers against that mean. Returns the lines.
proc clock_report {tile_views} {
    set lines {}
    foreach mode {func shift} {
        set_mode $mode
        set ports [port_registers $mode]
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            if {![string match ${mode}_* $scene]} continue
            set lib [dict get $tile_views [lindex [split $scene _] end]]
            foreach clock [lmap clock [all_clocks] { get_name $clock }] {
                set latencies [register_latencies $scene $clock]
                if {![dict size $latencies]} continue
                set values [dict values $latencies]
                set average [mean $values]
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                lappend lines [format "%-8s %-8s registers %5d  latency %6.1f / %6.1f / %6.1f ps  skew %5.1f ps" \
                    $scene $clock [llength $values] $low $average $high [expr {$high - $low}]]
                set offsets {}
                dict for {register latency} $latencies {
                    if {[dict exists $ports $register]} { lappend offsets [expr {abs($latency - $average)}] }
                }
                if {[llength $offsets]} {
                    set period [get_property [get_clocks $clock] period]
                    lappend lines [format "%-17s port registers %4d  furthest from the mean %5.1f ps  bound %5.1f ps" \
                        "" [llength $offsets] [tcl::mathfunc::max {*}$offsets] [expr {max(30.0, 0.05 * $period)}]]
                }
                set tiles {}
                foreach cell [get_cells -filter "ref_name == fernie_tile" *] {
                    set offset [tile_offset [get_full_name $cell] $scene $clock $average $lib]
                    if {$offset ne ""} { lappend tiles [format "%s %+.1f" [get_full_name $cell] $offset] }
                }
                if {[llength $tiles]} {
                    lappend lines [format "%-17s tile registers against the mean: %s" "" [join $tiles ", "]]
                }
            }
        }
    }
    set_mode func
    return $lines
}

# SLACK BY SCENE AND CLOCK
# Whether an endpoint's net is one of the plain edge links, which the repairs leave alone.
proc on_edge_link {endpoint} {
    set block [ord::get_db_block]
    set object [$block findBTerm $endpoint]
    if {$object eq "NULL"} { set object [$block findITerm $endpoint] }
    if {$object eq "NULL" || [$object getNet] eq "NULL"} { return 0 }
    [$object getNet] isDoNotTouch
}

# One line for each scene, side and path group: the worst slack, the total and count of the failing endpoints, and
# how many of those end on an edge link. The worst slack off the edge links of each scene and side is kept in
# ::inner_slack for the judgement of a stage.
proc slack_report {} {
    set lines {}
    set ::inner_slack {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach side {max min} check {setup hold} {
            set groups {}
            with_output_to_variable text {
                report_checks -scenes $scene -path_delay $side -format end -group_path_count 1 -endpoint_path_count 1
            }
            set group ""
            set inner ""
            foreach line [split $text \n] {
                if {[regexp {group (.+)$} $line -> group]} { dict set groups $group [list "" 0.0 0 0]; continue }
                if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
                    dict set groups $group [list $slack 0.0 0 0]
                    if {$slack >= 0 && ($inner eq "" || $slack < $inner)} { set inner $slack }
                }
            }
            with_output_to_variable text {
                report_checks -scenes $scene -path_delay $side -format end -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1
            }
            set group ""
            foreach line [split $text \n] {
                if {[regexp {group (.+)$} $line -> group]} continue
                if {$group eq "" || ![regexp {^(\S+) .*\s(-?[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} continue
                lassign [dict get $groups $group] worst total count edge
                if {[on_edge_link $endpoint]} {
                    incr edge
                } elseif {$inner eq "" || $slack < $inner} {
                    set inner $slack
                }
                dict set groups $group [list $worst [expr {$total + $slack}] [incr count] $edge]
            }
            dict set ::inner_slack $scene $check $inner
            dict for {group figures} $groups {
                lassign $figures worst total count edge
                if {$worst eq ""} continue
                lappend lines [format "%-8s %-5s %-12s WNS %8.1f ps  TNS %10.1f ps  failing %5d, on edge links %5d" \
                    $scene $check $group $worst $total $count $edge]
            }
        }
    }
    return $lines
}

# WINDOW OF THE LOCAL PIN GROUPS
# For each local pin group of the eight tiles: the worst setup slack at func SS and the worst hold slack at FF, the
# worse of func and shift, on paths from the group's inputs or to its outputs. A group without a timed path stops
# the report.
proc worst_path_slack {direction ports side scenes} {
    set worst ""
    set paths [find_timing_paths $direction $ports -path_delay $side -scenes $scenes -group_path_count 1 \
        -endpoint_path_count 1]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "window report: no $side path [string trimleft $direction -] the ports $ports" }
    return $worst
}

proc window_report {} {
    set lines {}
    foreach group {in_data in_side in_valid out_ready out_data out_side out_valid in_ready} {
        set ports [get_ports local?_$group*]
        set direction [expr {[string match in_* $group] == [string match *_ready $group] ? "-to" : "-from"}]
        set setup [worst_path_slack $direction $ports max func_ss]
        set hold [worst_path_slack $direction $ports min {func_ff shift_ff}]
        lappend lines [format "window local_%-10s setup %7.1f ps  hold %7.1f ps" $group $setup \
            $hold]
    }
    return $lines
}

# BUFFER TREE OF A PORT
# Sinks, buffers, levels and the largest fanout of the tree that a port drives through buffers and inverters.
proc buffer_tree {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks 0
    set buffers 0
    set levels 0
    set widest 0
    set level [list $net]
    while {[llength $level]} {
        incr levels
        set next {}
        foreach net $level {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set level $next
    }
    format "%s drives %d sinks through %d buffers in %d levels, at most %d loads a net" \
        $port $sinks $buffers [expr {$levels - 1}] $widest
}

# A report file that is also printed to the log.
proc write_lines {file lines} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}
