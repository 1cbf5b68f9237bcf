# BOUNDARY REGISTERS
# Found from the pins: every register and clock gate that a local input pin reaches through its port buffer and at
# most BRANCH_DEPTH other cells (1). Buffers are passed through and not counted. A register behind a clock gate
# brings the gate along, and the gate must then clock boundary registers alone. local_boundary returns a dictionary
# of instance lists, registers (clocked straight from clk), gates, gated (the registers behind the gates), cells
# (logic cells on the pin paths) and buffers (port buffers and any other buffer on the pin paths), and of net
# names, nets (from each pin to the registers).

set local_pins {local_in_valid local_in_data* local_in_side* local_out_ready}
set branch_depth [expr {[info exists ::env(BRANCH_DEPTH)] ? $::env(BRANCH_DEPTH) : 1}]

proc is_buffer {master} { regexp {^(BUFx|HB[0-9])} [$master getName] }
proc is_clock_gate {master} { expr {[$master isSequential] && [$master findMTerm GCLK] ne "NULL"} }
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc local_boundary {depth} {
    set block [ord::get_db_block]
    set found [dict create registers {} gates {} gated {} cells {} buffers {} nets {}]
    set reached {}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        foreach pattern $::local_pins {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [list [$bterm getNet] 0]
                break
            }
        }
    }
    if {![llength $nets]} { error "no local input pin found" }

    # WALK FROM THE PINS
    while {[llength $nets]} {
        lassign [lindex $nets end] net level
        set nets [lrange $nets 0 end-1]
        dict lappend found nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                dict set reached [$inst getName] $inst
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[is_buffer $master]} {
                dict lappend found buffers $inst
                set next $level
            } elseif {$level < $depth} {
                dict lappend found cells $inst
                set next [expr {$level + 1}]
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $next] }
            }
        }
    }

    # GATES BEHIND THE REGISTERS
    set gates {}
    dict for {name inst} $reached {
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            dict set gates $name $inst
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set gate ""
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal] && [is_clock_gate [[$iterm getInst] getMaster]]} { set gate [$iterm getInst] }
        }
        if {$gate eq ""} {
            dict lappend found registers $inst
        } else {
            dict set gates [$gate getName] $gate
        }
    }
    dict for {name gate} $gates {
        dict lappend found gates $gate
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $gate || ![$iterm isInputSignal]} continue
            if {![dict exists $reached [$inst getName]]} {
                error "clock gate [plain_name $gate] also clocks [plain_name $inst], which no local pin reaches"
            }
            dict lappend found gated $inst
        }
    }
    dict set found nets [lsort -unique [dict get $found nets]]
    return $found
}

# EXPECTED GROUPS
# The query must find exactly these groups, with these counts (0: at least one). At a deeper BRANCH_DEPTH, which
# serves development on an earlier local port, a difference is only reported.
set boundary_groups {
    flags    registers {u_local.slot_valid* u_local.local_in_ready*}                                 3
    copies   registers {u_local.ready_seen* u_local.ready_valid_copy* u_local.g_output*.ready_copy*} 0
    gates    gates     {u_local.g_slot_group*.u_slot0_gate.* u_local.g_slot_group*.u_slot1_gate.*}   16
    payloads gated     {u_local.slot0_payload* u_local.slot1_payload*}                               288
}

proc boundary_group {inst} {
    set name [plain_name $inst]
    foreach {group kind patterns count} $::boundary_groups {
        foreach pattern $patterns { if {[string match $pattern $name]} { return $group } }
    }
    return ""
}

proc check_boundary {boundary} {
    set counts {}
    set strays {}
    foreach {group kind patterns count} $::boundary_groups {
        dict set counts $group 0
        dict set kinds $group $kind
    }
    foreach kind {registers gates gated} {
        foreach inst [dict get $boundary $kind] {
            set group [boundary_group $inst]
            if {$group eq "" || [dict get $kinds $group] ne $kind} {
                lappend strays [plain_name $inst]
                continue
            }
            dict incr counts $group
        }
    }
    set lines {}
    foreach {group kind patterns count} $::boundary_groups {
        lappend lines "boundary $group [dict get $counts $group]"
    }
    lappend lines "boundary cells [llength [dict get $boundary cells]]" \
        "boundary buffers [llength [dict get $boundary buffers]]" "boundary nets [llength [dict get $boundary nets]]"
    puts [join $lines \n]
    set problems {}
    if {[llength $strays]} {
        lappend problems "[llength $strays] registers outside the expected groups, first [lrange $strays 0 4]"
    }
    foreach {group kind patterns count} $::boundary_groups {
        set have [dict get $counts $group]
        if {($count && $have != $count) || (!$count && !$have)} {
            lappend problems "$group: $have found, [expr {$count ? $count : {at least 1}}] expected"
        }
    }
    foreach problem $problems {
        if {$::branch_depth == 1} { error "boundary query: $problem" }
        puts "WARNING boundary query at depth $::branch_depth: $problem"
    }
    return $lines
}
