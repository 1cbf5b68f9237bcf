# BALANCED TRUNKS
# A trunk runs from a net to taps at the given x positions along one height. Each node stands midway between the
# outermost taps that it serves and drives the two halves, so every tap sees the same cells and the same wire
# lengths. A hop longer than the given length gets repeaters spaced evenly along it. Returns the taps' output nets,
# in the order of the positions.

proc trunk_cell {prefix master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index [incr ::trunk_cells($prefix)]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType [$input getSigType]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_insts($prefix) $inst
    return $net
}

proc trunk_node {prefix master input from positions y longest} {
    set x [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
    set hops [expr {max(1, int(ceil(abs($x - $from) / $longest - 1e-6)))}]
    for {set hop 1} {$hop < $hops} {incr hop} {
        set input [trunk_cell $prefix $master [expr {$from + ($x - $from) * $hop / double($hops)}] $y $input]
    }
    set net [trunk_cell $prefix $master $x $y $input]
    if {[llength $positions] == 1} { return [list $net] }
    set half [expr {[llength $positions] / 2}]
    concat [trunk_node $prefix $master $net $x [lrange $positions 0 $half-1] $y $longest] \
        [trunk_node $prefix $master $net $x [lrange $positions $half end] $y $longest]
}

proc build_trunk {prefix master input from positions y longest} {
    set ::trunk_cells($prefix) 0
    set ::trunk_insts($prefix) {}
    trunk_node $prefix $master $input $from $positions $y $longest
}

# The x of each tile's pin, west to east, in microns.
proc tile_pin_positions {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set positions {}
    for {set index 0} {$index < 8} {incr index} {
        set box [[[$block findInst u_tile$index] findITerm $pin] getBBox]
        lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    return $positions
}

# The index of the nearest position to x.
proc nearest {positions x} {
    set best 0
    for {set index 1} {$index < [llength $positions]} {incr index} {
        if {abs([lindex $positions $index] - $x) < abs([lindex $positions $best] - $x)} { set best $index }
    }
    return $best
}
