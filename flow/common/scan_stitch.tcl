source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set max_flops [expr {[info exists ::env(SCAN_MAX_FLOPS)] ? $::env(SCAN_MAX_FLOPS) : 2000}]
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

# The net that drives an instance pin; a net without a driver pin is driven by a port.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The root of a clock pin's tree and the edge at which it clocks, traced back through buffers, inverters and clock gates.
proc clock_tree {iterm rising} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} break
        set master [[[$source getInst] getMaster] getName]
        if {[regexp {^(INVx|CKINVDCx)} $master]} {
            set rising [expr {!$rising}]
            set pin A
        } elseif {[regexp {^(BUFx|HB[0-9])} $master]} {
            set pin A
        } elseif {[regexp {^ICGx} $master]} {
            set pin CLK
        } else {
            break
        }
        set net [[[$source getInst] findITerm $pin] getNet]
    }
    if {$net eq "NULL"} { error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open" }
    return [list [$net getName] [expr {$rising ? "rise" : "fall"}]]
}

# Whether an instance is a tie cell.
proc is_tie {inst} { string match TIE* [[$inst getMaster] getName] }

# Destroys a cell that drives nothing and whose inputs all come from tie cells, such as the port buffer that
# synthesis put behind a tie, and then every tie that is left without a load.
proc drop_dead_cell {inst} {
    set ties {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
            continue
        }
        set source [driver $net]
        if {$source eq "" || ![is_tie [$source getInst]]} { return }
        lappend ties [$source getInst]
    }
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach tie [lsort -unique $ties] {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
        if {!$loads} {
            lappend nets {*}[lmap iterm [$tie getITerms] { $iterm getNet }]
            odb::dbInst_destroy $tie
        }
    }
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net on a pin, made if the pin has none.
proc pin_net {object name} {
    set net [$object getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $object connect $net
    }
    return $net
}

# FLOPS BY CLOCK TREE
set trees {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} continue
    set tree [clock_tree [$inst findITerm CLK] [string match SDFH* [$master getName]]]
    dict lappend trees $tree [list $inst {*}[center $inst]]
}

# CHAINS FOR EACH TREE
# Every tree gets the chains that its flops need at most per chain, and the spare chains go to the trees with the longest.
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} { lappend ports $bit }
}
set ports [lsort -integer $ports]
if {[info exists ::env(SCAN_CHAIN_BITS)]} { set ports $::env(SCAN_CHAIN_BITS) }
set chains {}
set needed 0
dict for {tree flops} $trees {
    dict set chains $tree [expr {int(ceil([llength $flops] / double($max_flops)))}]
    incr needed [dict get $chains $tree]
}
if {$needed > [llength $ports]} { error "$needed chains needed, [llength $ports] scan ports" }
for {set spare [expr {[llength $ports] - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {tree count} $chains {
        set length [expr {[llength [dict get $trees $tree]] / double($count)}]
        if {$longest eq "" || $length > $best} { set longest $tree; set best $length }
    }
    dict incr chains $longest
}

# The larger trees take the lower port bits, and within a tree the chains go from west to east with the bits.
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [dict get $::trees $a]] - [llength [dict get $::trees $b]]}
}}} [dict keys $trees]]

# ORDER BY LOCATION
# A tree's flops are cut into stripes of equal count from west to east. Each chain climbs the west half of its
# stripe and comes back down the east half, so both of its ends lie near the scan pins on the south edge.
set report {}
set next 0
foreach tree $order {
    set flops [lsort -integer -index 1 [dict get $trees $tree]]
    set count [dict get $chains $tree]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set path [concat [lsort -integer -index 2 [lrange $stripe 0 $half-1]] \
                         [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
        set path [lmap flop $path { lindex $flop 0 }]

        # A flop named in SCAN_NOT_LAST, such as a synchronizer's first stage, must not end a chain.
        for {set moves 0} {$moves < [llength $path] && [listed [[lindex $path end] getName] $not_last]} {incr moves} {
            set path [linsert [lrange $path 0 end-1] end-1 [lindex $path end]]
        }

        # STITCH
        set bit [lindex $ports $next]
        incr next
        set source [pin_net [$block findBTerm "scan_in\[$bit\]"] "scan_in\[$bit\]"]
        foreach flop $path {
            [$flop findITerm SI] connect $source
            set source [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
        }

        # The chain leaves by a buffer of its own, in place of the tie cell that synthesis put on the port, or the
        # buffer that it put behind a tie.
        set out [pin_net [$block findBTerm "scan_out\[$bit\]"] "scan_out\[$bit\]"]
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal]} continue
            set old [$iterm getInst]
            $iterm disconnect
            if {[is_tie $old]} { odb::dbInst_destroy $old } else { drop_dead_cell $old }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $out
        lassign [center [lindex $path end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        lappend report [format "chain %d: %d flops, tree %s (%s), from %s to %s" $bit [llength $path] \
            {*}$tree [[lindex $path 0] getName] [[lindex $path end] getName]]
    }
}
global_connect

puts [join $report \n]
set unused [lrange $ports $next end]
if {[llength $unused]} { error "scan ports without a chain: $unused" }
write_db $::env(STAGE_OUTPUT)
