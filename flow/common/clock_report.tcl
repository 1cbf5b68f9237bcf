# Clock insertion delay and skew at the registers, and how far the registers on port paths lie from the mean
# arrival that the port budgets count from. A register's latency is taken midway between its early and late arrival,
# as the port budgets take it. Writes key and value lines to the file and returns them as a list.
proc clock_report {file clock corners} {
    set block [ord::get_db_block]

    # REGISTERS ON PORT PATHS
    # Walked through the netlist from the data ports, up to the first registers; scan_en reaches every register and
    # is held constant in functional mode, so it is left out with the clock.
    set port_registers {}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list $clock scan_en]} continue
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential]} {
                lappend port_registers [$inst getName]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential]} {
                lappend port_registers [$inst getName]
                continue
            }
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] }
            }
        }
    }
    set port_registers [lsort -unique $port_registers]

    # LATENCIES
    set figures {}
    set head "($clock ^) r "
    foreach corner $corners {
        set latencies {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
            dict set latencies $inst_name [expr {($early + $late) / 2.0}]
        }
        if {![dict size $latencies]} { error "no register of $clock has a clock arrival at $corner" }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set min [tcl::mathfunc::min {*}$values]
        set max [tcl::mathfunc::max {*}$values]
        set worst 0.0
        set worst_register ""
        foreach register $port_registers {
            if {![dict exists $latencies $register]} continue
            set offset [expr {abs([dict get $latencies $register] - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_register $register
            }
        }
        # The local port's registers against the same mean, which the local pins' window at the top follows.
        set local {}
        dict for {register latency} $latencies {
            if {[string match u_local.* [string map {\\ {}} $register]]} { lappend local [expr {$latency - $mean}] }
        }
        if {[llength $local]} {
            lappend figures ${corner}_local_offset_min_ps [format %.1f [tcl::mathfunc::min {*}$local]] \
                ${corner}_local_offset_max_ps [format %.1f [tcl::mathfunc::max {*}$local]]
        }
        lappend figures \
            ${corner}_registers [llength $values] \
            ${corner}_insertion_min_ps [format %.1f $min] \
            ${corner}_insertion_mean_ps [format %.1f $mean] \
            ${corner}_insertion_max_ps [format %.1f $max] \
            ${corner}_skew_ps [format %.1f [expr {$max - $min}]] \
            ${corner}_port_registers [llength $port_registers] \
            ${corner}_port_register_offset_ps [format %.1f $worst] \
            ${corner}_port_register_worst [string map {" " _} $worst_register]
    }

    # TREE CELLS
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                incr buffers
                break
            }
        }
    }
    lappend figures clock_tree_cells $buffers

    set out [open $file w]
    foreach {key value} $figures { puts $out "$key $value" }
    close $out
    return $figures
}
