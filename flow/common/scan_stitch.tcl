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

# SEGMENT
# SCAN_SEGMENT may name a script that sets segment to groups of flops, each a list of instances, which must stay
# together in one chain, such as registers clocked apart from the tree.
set segment {}
if {[info exists ::env(SCAN_SEGMENT)] && $::env(SCAN_SEGMENT) ne ""} { source $::env(SCAN_SEGMENT) }
set in_segment {}
foreach group $segment { foreach inst $group { dict set in_segment [$inst getName] 1 } }

# FLOPS BY CLOCK TREE
set trees {}
set segment_tree ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} continue
    set tree [clock_tree [$inst findITerm CLK] [string match SDFH* [$master getName]]]
    if {[dict exists $in_segment [$inst getName]]} {
        if {$segment_tree ne "" && $tree ne $segment_tree} {
            error "the scan segment spans the trees $segment_tree and $tree"
        }
        set segment_tree $tree
        if {![dict exists $trees $tree]} { dict set trees $tree {} }
        continue
    }
    dict lappend trees $tree [list $inst {*}[center $inst]]
}
if {[dict size $in_segment] && $segment_tree eq ""} { error "no flop of the scan segment has a scan input" }

# The segment runs through its groups in turn, each from west to east and back by turns, so that it leaves near
# where it was entered when the group count is even. Its length counts with its tree.
set segment_path {}
set eastward 1
foreach group $segment {
    set flops [lsort -integer -index 1 [lmap inst $group { list $inst {*}[center $inst] }]]
    if {!$eastward} { set flops [lreverse $flops] }
    lappend segment_path {*}[lmap flop $flops { lindex $flop 0 }]
    set eastward [expr {!$eastward}]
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
proc tree_length {tree} {
    expr {[llength [dict get $::trees $tree]] + ($tree eq $::segment_tree ? [llength $::segment_path] : 0)}
}
dict for {tree flops} $trees {
    dict set chains $tree [expr {int(ceil([tree_length $tree] / double($max_flops)))}]
    incr needed [dict get $chains $tree]
}
if {$needed > [llength $ports]} { error "$needed chains needed, [llength $ports] scan ports" }
for {set spare [expr {[llength $ports] - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {tree count} $chains {
        set length [expr {[tree_length $tree] / double($count)}]
        if {$longest eq "" || $length > $best} { set longest $tree; set best $length }
    }
    dict incr chains $longest
}

# The larger trees take the lower port bits, and within a tree the chains go from west to east with the bits.
set order [lsort -decreasing -command {apply {{a b} {
    expr {[tree_length $a] - [tree_length $b]}
}}} [dict keys $trees]]

# ORDER BY LOCATION
# A tree's flops are cut into stripes of equal count from west to east. Each chain climbs the west half of its
# stripe and comes back down the east half, so both of its ends lie near the scan pins on the south edge. The
# westmost chain of the segment's tree takes the segment at the top of its climb, in place of as many flops of its
# stripe.
set report {}
set next 0
foreach tree $order {
    set flops [lsort -integer -index 1 [dict get $trees $tree]]
    set count [dict get $chains $tree]
    set extra [expr {$tree eq $segment_tree ? [llength $segment_path] : 0}]
    set size [expr {int(ceil(([llength $flops] + $extra) / double($count)))}]
    if {$extra > $size} { error "the scan segment of $extra flops is longer than a chain of its tree ($size)" }
    set from 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set taken [expr {$chain == 0 ? $size - $extra : $size}]
        set stripe [lrange $flops $from [expr {$from + $taken - 1}]]
        incr from $taken
        set half [expr {[llength $stripe] / 2}]
        set path [lsort -integer -index 2 [lrange $stripe 0 $half-1]]
        if {$chain == 0 && $extra} { lappend path {*}[lmap inst $segment_path { list $inst }] }
        lappend path {*}[lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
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

        set note ""
        if {$chain == 0 && $extra} {
            set at [lsearch -exact $path [lindex $segment_path 0]]
            set note [format ", segment of %d flops from position %d" $extra $at]
        }
        lappend report [format "chain %d: %d flops, tree %s (%s), from %s to %s%s" $bit [llength $path] \
            {*}$tree [[lindex $path 0] getName] [[lindex $path end] getName] $note]
    }
}
global_connect

puts [join $report \n]
set unused [lrange $ports $next end]
if {[llength $unused]} { error "scan ports without a chain: $unused" }
write_db $::env(STAGE_OUTPUT)
