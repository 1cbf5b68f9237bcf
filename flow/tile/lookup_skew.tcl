# LATER CLOCK FOR THE LOOKUPS OF THE SIDE INPUTS
# A ring or express side input reaches its route registers (head_route, stored_route and their link VC fields)
# through the destination decode and the table lookup, about 300 ps of logic at SS, from a budget that counts from a
# reference register's late arrival while the route register captures on its own early arrival: express_east_in_side[0]
# missed setup by 9.1 ps into head_route[9] (tile-t1), and ring_east_in_side[2] by 4.0 ps at sign-off into a
# stored_route register behind its entry's clock gate, 36 ps before the mean, once the ring side inputs carried the
# express side inputs' 375 ps (tile-t11). The route registers' own outputs have a cycle to spare: stored_route goes
# only to head_route, and head_route to the allocator and the local port with 30 to 70 ps in hand (tile-t1 after
# routing). So those of them that are short of setup and have room on their outputs and hold in hand at FF are
# clocked later: on each tree leaf that clocks some of them, one buffer between the leaf and their clock pins, chosen
# after the tree's repair and followed by another, and again in the ECO rounds for those still short once routed.
# These cells are named lookup_clock_delay* (eco_repair_clock_delay* and eco_clock_delay* in the rounds) and are kept from
# repair, and their registers stand under [[timing.offset]] in the sign-off configuration.

# A BUFx2 RVT on a leaf of seven or eight registers adds about 46 ps at SS and 23 ps at FF. A BUFx3 or BUFx4f SLVT,
# 25 or 22 ps, kept the registers within 37 ps of the mean but did not close the lookups (tile-t8, tile-t7, both
# with the ring side inputs at 360 ps as well).
set lookup_delay_cell BUFx2_ASAP7_75t_R
# A register is chosen when its inputs keep less setup than this at SS after the tree's repair, in ps ...
set lookup_delay_short 15.0
# ... its outputs keep this much more than its inputs ...
set lookup_delay_room 30.0
# ... and its inputs keep this much hold at FF in both modes.
set lookup_delay_hold 12.0
# A leaf with more chosen registers than this gets a stronger cell: a BUFx2 RVT that drove 18 left them a slew of
# 71.4 ps at TT, over the specification's 60 ps (tile-t14).
set lookup_delay_fanout 8
set lookup_delay_strong_cell BUFx4_ASAP7_75t_R

# Registers reached from the side inputs through logic alone.
proc side_input_registers {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp {^(ring|express)_(east|west)_in_side} [$bterm getName]]} continue
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen {}
    set registers {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $registers
}

proc worst_path_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Returns key and value lines: how many registers were looked at and chosen, and the cells put in. The cells and
# their nets are named after the stage, and a register that is already clocked later is passed by.
proc delay_lookup_registers {{stage lookup}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set normal [[ord::get_db] findMaster $::lookup_delay_cell]
    set strong [[ord::get_db] findMaster $::lookup_delay_strong_cell]
    if {$normal eq "NULL" || $strong eq "NULL"} { error "no cell $::lookup_delay_cell or $::lookup_delay_strong_cell" }
    set candidates [side_input_registers]
    if {![llength $candidates]} { error "no registers found behind the side inputs" }

    # CHOICE
    set by_leaf {}
    set chosen 0
    foreach inst $candidates {
        if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
        if {[string match *_clock_delay_net_* [[[$inst findITerm CLK] getNet] getName]]} continue
        set cell [get_cells [$inst getName]]
        set setup_in [worst_path_slack [find_timing_paths -to $cell -path_delay max -scenes ss]]
        set setup_out [worst_path_slack [find_timing_paths -from $cell -path_delay max -scenes ss]]
        set hold_in [worst_path_slack [find_timing_paths -to $cell -path_delay min -scenes {ff shift_ff}]]
        if {$setup_in eq "" || $setup_out eq "" || $hold_in eq ""} continue
        if {$setup_in >= $::lookup_delay_short || $setup_out - $setup_in < $::lookup_delay_room
            || $hold_in < $::lookup_delay_hold} continue
        dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
        incr chosen
    }

    # CELLS
    set cells 0
    dict for {leaf insts} $by_leaf {
        set master [expr {[llength $insts] > $::lookup_delay_fanout ? $strong : $normal}]
        set net [$block findNet $leaf]
        set index [incr cells]
        set delay [odb::dbInst_create $block $master ${stage}_clock_delay_$index]
        set delayed [odb::dbNet_create $block ${stage}_clock_delay_net_$index]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        set groups {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $delayed
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            if {[$inst getGroup] ne "NULL"} { dict set groups [[$inst getGroup] getName] [$inst getGroup] }
        }
        # A cell among fenced registers joins their fence, or legalization would move it out.
        if {[dict size $groups] == 1} { [lindex [dict values $groups] 0] addInst $delay }
        $delay setLocation [expr {round($sum_x / [llength $insts]) - [$master getWidth] / 2}] \
            [expr {round($sum_y / [llength $insts])}]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
    }
    list ${stage}_registers_behind_side_inputs [llength $candidates] ${stage}_registers_delayed $chosen \
        ${stage}_clock_delay_cells $cells
}
