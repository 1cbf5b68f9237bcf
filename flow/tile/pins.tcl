set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set corner 1.0

# Port names matching a pattern, bits in ascending order.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return [lsort -dictionary $names]
}

# A link's pins, bit by bit, each bit of the outgoing bundle beside the same bit of the incoming one.
proc link_ports {link} {
    set names {}
    foreach field {valid vc side data adv alive credit receiver_alive} {
        foreach out [ports ${link}_out_$field*] in [ports ${link}_in_$field*] { lappend names $out $in }
    }
    return $names
}

# The pin that faces a link pin on the neighbouring tile.
proc facing {name} {
    string map {ring_east_out_ ring_west_in_ ring_east_in_ ring_west_out_ express_east_out_ express_west_in_ express_east_in_ express_west_out_} $name
}

# Spreads pins evenly over a stretch of one edge, alternating between two layers.
proc place_along {names edge layers from to} {
    global left right bottom top
    set pitch [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list $left $along] }
            east  { set location [list $right $along] }
            south { set location [list $along $bottom] }
            north { set location [list $along $top] }
        }
        place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
        incr index
    }
}

# EAST AND WEST: RING
# Each west pin lies at the height of the east pin that it meets on the west neighbour, so channel wires run straight.
set east [link_ports ring_east]
place_along $east east {M4 M6} [expr {$bottom + $corner}] [expr {$top - $corner}]
place_along [lmap name $east {facing $name}] west {M4 M6} [expr {$bottom + $corner}] [expr {$top - $corner}]

# SOUTH: EXPRESS, CONTROL, SCAN AND CLOCK
# Express west lies under the west half and express east under the east half. Each half starts at its outer
# corner with valid, vc and side, which feed the route lookup, so those wires from an express stage or an edge
# port stay short. The two halves are mirror images of each other.
set express_west [lmap name [link_ports express_east] {facing $name}]
set express_east [lreverse [link_ports express_east]]
set control {}
foreach in [ports scan_in*] out [ports scan_out*] { lappend control $in $out }
lappend control {*}[ports scan_en] {*}[ports rst_n] {*}[ports tile_index*] {*}[ports segment_base*] \
    {*}[ports ring_last_id*] {*}[ports dead_mask*] {*}[ports inject_enable] {*}[ports relearn] {*}[ports status_*] {*}[ports event_*]
set control [linsert $control [expr {[llength $control] / 2}] clk]

set count [expr {[llength $express_west] + [llength $control] + [llength $express_east]}]
set pitch [expr {($right - $left - 2 * $corner) / $count}]
set start [expr {$left + $corner}]
set end [expr {$start + $pitch * [llength $express_west]}]
place_along $express_west south {M3 M5} $start $end
set start $end
set end [expr {$start + $pitch * [llength $control]}]
place_along $control south {M3 M5} $start $end
place_along $express_east south {M3 M5} $end [expr {$right - $corner}]

# NORTH: LOCAL PORT
# The handshake pins sit in the middle of the edge. local_out_ready selects every bit of the ejection register
# within the 240 ps that the core leaves, and from a corner its wire would have to cross the whole tile.
set local {}
foreach field {side data} {
    foreach in [ports local_in_$field*] out [ports local_out_$field*] { lappend local $in $out }
}
set middle [expr {[llength $local] / 2}]
set local [linsert $local $middle {*}[ports local_in_valid] {*}[ports local_out_ready] {*}[ports local_in_ready] \
    {*}[ports local_out_valid]]
place_along $local north {M3 M5} [expr {$left + $corner}] [expr {$right - $corner}]

# every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
