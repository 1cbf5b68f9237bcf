# A register clock pin's latency at a corner, midway between its early and late arrival of the rising clock edge, as
# the port budgets take it; an empty string where the pin has no arrival.
proc register_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

# Where a register's clock comes from: "ordinary" from the tree, or "branch" or "gated branch" where its clock path
# passes a cell named clock_branch*, the local port's early branch (and a clock gate as well).
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    set branch 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        if {[string match clock_branch* [$driver getName]]} { set branch 1 }
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUFx|INVx|CKINVDCx|HB[0-9])} [$master getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {!$branch} { return ordinary }
    expr {$gated ? "gated branch" : "branch"}
}

# Clock insertion delay and skew at the registers, and how far the registers on port paths lie from the mean
# arrival that the port budgets count from. The registers of the local port's early branch are reported apart
# and left out of the port register offset,
# against the mean of the ordinary registers, which the top's clock balance reads. Writes key and value lines to
# the file and returns them as a list.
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

    # SOURCES
    set sources {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        dict set sources $inst_name [list $pin [clock_source $inst]]
    }

    # LATENCIES
    set figures {}
    foreach corner $corners {
        set latencies {}
        set ordinary {}
        set apart {}
        dict for {inst_name source} $sources {
            lassign $source pin kind
            set latency [register_latency $pin $clock $corner]
            if {$latency eq ""} continue
            dict set latencies $inst_name $latency
            if {$kind eq "ordinary"} { lappend ordinary $latency } else { dict lappend apart $kind $latency }
        }
        if {![dict size $latencies]} { error "no register of $clock has a clock arrival at $corner" }
        if {![llength $ordinary]} { error "no ordinary register of $clock has a clock arrival at $corner" }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set min [tcl::mathfunc::min {*}$values]
        set max [tcl::mathfunc::max {*}$values]
        set ordinary_mean [expr {[tcl::mathop::+ {*}$ordinary] / [llength $ordinary]}]
        set ordinary_skew [expr {[tcl::mathfunc::max {*}$ordinary] - [tcl::mathfunc::min {*}$ordinary]}]
        lappend figures ordinary_mean_${corner}_ps [format %.1f $ordinary_mean] \
            ${corner}_ordinary_max_ps [format %.1f [tcl::mathfunc::max {*}$ordinary]] \
            ${corner}_ordinary_registers [llength $ordinary] ${corner}_ordinary_skew_ps [format %.1f $ordinary_skew]

        # Each branch group as its lead on the ordinary mean (D, positive when clocked earlier).
        foreach {kind key} {branch branch "gated branch" gated_branch} {
            if {![dict exists $apart $kind]} continue
            set leads [lmap latency [dict get $apart $kind] { expr {$ordinary_mean - $latency} }]
            lappend figures ${corner}_${key}_registers [llength $leads] \
                ${corner}_${key}_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]] \
                ${corner}_${key}_lead_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]] \
                ${corner}_${key}_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
        }
        set worst 0.0
        set worst_register ""
        foreach register $port_registers {
            if {![dict exists $latencies $register] || [lindex [dict get $sources $register] 1] ne "ordinary"} continue
            set offset [expr {abs([dict get $latencies $register] - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_register $register
            }
        }
        # The local port's ordinary registers against the same mean, which the local pins' window at the top follows.
        set local {}
        dict for {register latency} $latencies {
            if {[lindex [dict get $sources $register] 1] ne "ordinary"} continue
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
