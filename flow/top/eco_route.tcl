# The cells that may move beside each marker of a router report, with the nets that touch the marker.
proc cells_at_markers {drc_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    set nets {}
    foreach line [split [read [set file [open $drc_report]]] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set nets [lmap word $sources { if {![regsub {^net:} $word {} name]} continue; set name }]
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
                if {[$box xMax] < ($x0 - 1.0) * $dbu || [$box xMin] > ($x1 + 1.0) * $dbu} continue
                if {[$box yMax] < $y0 * $dbu || [$box yMin] > $y1 * $dbu} continue
                dict set found [$inst getName] $inst
            }
        }
    }
    close $file
    dict values $found
}

# Each standard cell as name, master, place and signal nets, to find what a repair changed.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        set nets [lmap iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] getName
        }]
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# The input passed on as the output, dated now, so that the next round sees a new input.
proc pass_on {input output extensions} {
    foreach extension $extensions {
        file copy -force [file rootname $input].$extension $output.$extension
        file mtime $output.$extension [clock seconds]
    }
}

# The next larger cell of the same family and threshold voltage that may be used, or an empty string.
proc next_size {master} {
    if {![regexp {^(.+)x([0-9]+)(p([0-9]+))?f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family whole - fraction suffix]} {
        return ""
    }
    set size [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
    set next ""
    set next_size 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${family}x(\[0-9\]+)(p(\[0-9\]+))?f?${suffix}\$" $name -> w - f]} continue
            if {[llength [lmap pattern $::env(DONT_USE) { if {[string match $pattern $name]} { set pattern } else continue }]]} {
                continue
            }
            set candidate_size [expr {$w + ($f eq "" ? 0 : "0.$f")}]
            if {$candidate_size > $size && $candidate_size < $next_size} {
                set next $candidate
                set next_size $candidate_size
            }
        }
    }
    return $next
}

# The same cell at the next faster threshold voltage that may be used, or an empty string.
proc faster_vt {master} {
    if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} { return "" }
    set name $stem[dict get {R L L SL} $vt]
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} { return "" }
    }
    set faster [[ord::get_db] findMaster $name]
    expr {$faster eq "NULL" ? "" : $faster}
}

# SLEW WITH SCAN_MODE FREE
# With the case lifted, the driver of every net whose slew at SS is within 10% of the limit takes the next size of
# its own cell, or else the same cell at a faster threshold voltage, or else a buffer, one step a pass. The buffer
# takes the loads on the side of the driver where the slowest pin lies, placed among them, or the whole net if every
# load lies on that side: a buffer after the driver of the inverted scan_mode, an INVx13 SLVT in the middle of
# loads 330 um apart, took their slew from 320.4 to 412.8 ps (trial top-t22). Design repair is not used: on the
# routed database it also rebuffered some 2,800 other nets. The largest AOI211 has no next size, and one drove a
# counter-bank flop at 328.5 ps at sign-off (top-n13).
proc repair_slew {{passes 4}} {
    set block [ord::get_db_block]
    set_mode func
    unset_case_analysis [get_ports scan_mode]
    set_max_transition 288.0 [current_design]
    set changes {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        with_output_to_variable text { report_check_types -max_slew -violators -scenes func_ss -digits 1 }
        set drivers {}
        set slowest {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach driver_pin [[$iterm getNet] getITerms] {
                if {[$driver_pin isOutputSignal]} {
                    set driver [[$driver_pin getInst] getName]
                    dict set drivers $driver [list $slew [$iterm getNet]]
                    if {![dict exists $slowest $driver]} { dict set slowest $driver $iterm }
                }
            }
        }
        set changed 0
        dict for {name entry} $drivers {
            lassign $entry slew net
            set inst [$block findInst $name]
            if {[$inst isDoNotTouch]} continue
            set next [next_size [$inst getMaster]]
            if {$next eq ""} { set next [faster_vt [$inst getMaster]] }
            if {$next ne ""} {
                lappend changes [format "%s %s -> %s at %s ps" $name [[$inst getMaster] getName] [$next getName] $slew]
                $inst swapMaster $next
            } else {
                set dbu [$block getDbUnitsPerMicron]
                set driver_x [lindex [$inst getLocation] 0]
                lassign [[dict get $slowest $name] getAvgXY] found slow_x slow_y
                set side [expr {$slow_x < $driver_x ? -1 : 1}]
                set inputs [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                set loads {}
                set xs {}
                set ys {}
                foreach iterm $inputs {
                    lassign [$iterm getAvgXY] found x y
                    if {($x - $driver_x) * $side <= 0} continue
                    set cell [get_full_name [get_cells [[$iterm getInst] getName]]]
                    lappend loads [get_pins $cell/[[$iterm getMTerm] getName]]
                    lappend xs $x
                    lappend ys $y
                }
                if {[llength $loads] && [llength $loads] < [llength $inputs]} {
                    set location [list [expr {[mean $xs] / double($dbu)}] [expr {[mean $ys] / double($dbu)}]]
                    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location $location \
                        -buffer_name slew_buffer -net_name slew_buffer]
                    lappend changes [format "%s: %s before %d of its %d loads at %s ps" $name [get_full_name $buffer] \
                        [llength $loads] [llength $inputs] $slew]
                } else {
                    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [sta::db_to_sta_net $net] \
                        -buffer_name slew_buffer -net_name slew_buffer]
                    lappend changes [format "%s: %s after it at %s ps" $name [get_full_name $buffer] $slew]
                }
            }
            incr changed
        }
        if {!$changed} break
    }
    set_max_transition 1e6 [current_design]
    read_constraints
    return $changes
}

# ROUTING THE CHANGES
# Only new and resized cells may move: every standing cell is locked through the legalization. The nets of every
# cell that is new, gone, resized or moved lose their wires and are routed again. Returns the number of those nets
# and the router's violations; with no cell changed, nothing is routed.
proc route_changes {old drc_report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old [$inst getName]]} continue
        if {[lindex [dict get $old [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set new [cell_states]
    set touched {}
    foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set was [expr {[dict exists $old $name] ? [dict get $old $name] : ""}]
        set is [expr {[dict exists $new $name] ? [dict get $new $name] : ""}]
        if {$was eq $is} continue
        foreach net [concat [lindex $was 3] [lindex $is 3]] { dict set touched $net 1 }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {![dict size $touched]} { return [list 0 0] }

    # A round's routing either settles within a few iterations (3 to 14 in top-t6) or not at all: in top-t11 the
    # repair round kept 14 to 30 violations beside the M7 strap at x 462 um through 64 iterations and a second call,
    # at a minute an iteration. A call is therefore held to 20 iterations, and a round that ends with violations is
    # dropped by its judgement.
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    set violations [detailed_route_num_drvs]

    # A call can end with a few knots left, and a further call goes on from its wires: one short in the south strip
    # dropped the whole repair round of a trial on top-n9.
    if {$violations && $violations <= 10} {
        detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
        set violations [detailed_route_num_drvs]
    }

    # The last few markers are mended in place: top-t12's extracted round was dropped with one left after 40
    # minutes of routing.
    if {$violations && $violations <= 10} { source $::env(ROUTE_FINISH_HOOK) }

    # A short that the router leaves between the pins of two abutting cells has no track to mend it with: in the
    # top on tile-t10 one stayed on M1 between port_buffer20293, held in place, and rebuffer8903. The cells beside
    # each marker that may move are placed again two sites clear of their neighbours, and their nets routed again.
    if {$violations && $violations <= 10} {
        set beside [cells_at_markers $drc_report]
        if {[llength $beside]} {
            global_route -start_incremental
            set before [cell_states]
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] ne "PLACED" || $inst in $beside} continue
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            set_placement_padding -instances [get_cells [lmap inst $beside { $inst getName }]] -left 2 -right 2
            detailed_placement
            set_placement_padding -instances [get_cells [lmap inst $beside { $inst getName }]] -left 0 -right 0
            foreach inst $locked { $inst setPlacementStatus PLACED }
            set after [cell_states]
            foreach inst $beside {
                if {[dict get $before [$inst getName]] eq [dict get $after [$inst getName]]} continue
                foreach name [lindex [dict get $after [$inst getName]] 3] {
                    set net [$block findNet $name]
                    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                }
            }
            global_route -end_incremental
            detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
            set violations [detailed_route_num_drvs]
        }
    }
    filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R \
        FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    list [dict size $touched] $violations
}
