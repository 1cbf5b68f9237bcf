set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set tile_bottom $height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tile_bottom [expr {min($tile_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}

# The tile pin that a port is wired to straight, as {layer x y} in microns, or empty.
proc tile_pin {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "fernie_tile"} continue
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set placed [$iterm getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$placed xMin] + [$placed xMax]) / 2.0 / $dbu}]
        set y [expr {([$placed yMin] + [$placed yMax]) / 2.0 / $dbu}]
        return [list [[$box getTechLayer] getName] $x $y]
    }
    return ""
}

proc ports {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]
}

# Track positions of a layer in microns between two bounds, every nth track.
proc tracks {layer from to {every 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set vertical [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
    lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count pitch
    set first [expr {int(ceil(($from * $dbu - $origin) / double($pitch)))}]
    set last [expr {int(floor(($to * $dbu - $origin) / double($pitch)))}]
    set found {}
    for {set index $first} {$index <= $last} {incr index $every} {
        lappend found [expr {($origin + $index * $pitch) / double($dbu)}]
    }
    return $found
}

# Tracks taken on each edge
set used {}
proc free {edge layer position} {
    global used
    expr {![dict exists $used [format "%s %s %.3f" $edge $layer $position]]}
}

proc put {port edge layer x y} {
    global used
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set position [expr {$edge in {east west} ? $y : $x}]
    dict set used [format "%s %s %.3f" $edge $layer $position] 1
}

# EAST AND WEST: RING
# A ring port sits at the height and on the layer of the tile pin that it meets, so its wire runs straight
# through the margin on one track.
set express {east {} west {}}
foreach side {east west} {
    set edge [expr {$side eq "east" ? $width : 0.0}]
    foreach port [ports ${side}_*] {
        set pin [tile_pin $port]
        if {[string match ${side}_ring_* $port]} {
            if {$pin eq ""} { error "$port meets no tile pin" }
            lassign $pin layer x y
            put $port $side $layer $edge $y
        } else {
            dict lappend express $side [list $port $pin]
        }
    }
}

# EAST AND WEST: EXPRESS AND WAIT
# Express and wait ports take the tracks on M4 (every second) and M6 below the tiles. On the east edge the ports to
# the stages and the wait registers come first from the bottom, then those wired to tile 7, ordered so that the tile
# pin nearest the edge takes the highest track. A west port then takes the track of the east port that it meets when
# two segments abut (west_express0 meets east_express6, west_express1 meets east_express7 and west_wait meets
# east_wait, inputs facing outputs), so that the abutting segments join on straight wires.
set edge_slots {}
set to_stages {}
set to_tile {}
foreach entry [dict get $express east] {
    lassign $entry port pin
    if {$pin eq ""} { lappend to_stages $port } else { lappend to_tile [list $port [lindex $pin 1]] }
}
set to_tile [lsort -real -index 1 $to_tile]
set order [concat [lsort -dictionary $to_stages] [lmap entry $to_tile { lindex $entry 0 }]]
set slots [lsort -real -index 1 [concat \
    [lmap y [tracks M4 1.0 [expr {$tile_bottom - 0.5}] 2] { list M4 $y }] \
    [lmap y [tracks M6 1.0 [expr {$tile_bottom - 0.5}]] { list M6 $y }]]]
set slots [lmap slot $slots { if {[free east {*}$slot] && [free west {*}$slot]} { set slot } else continue }]
if {[llength $slots] < [llength $order]} {
    error "east edge: [llength $order] ports, [llength $slots] tracks"
}
foreach port $order slot [lrange $slots 0 [llength $order]-1] {
    lassign $slot layer y
    put $port east $layer $width $y
    dict set edge_slots $port $slot
}

foreach entry [dict get $express west] {
    set port [lindex $entry 0]
    if {[regexp {^west_express([01])_(in|out)_(.*)$} $port -> link direction signal]} {
        set partner [format "east_express%d_%s_%s" [expr {$link + 6}] [expr {$direction eq "in" ? "out" : "in"}] $signal]
    } elseif {[regexp {^west_wait_(in|out)(.*)$} $port -> direction bit]} {
        set partner [format "east_wait_%s%s" [expr {$direction eq "in" ? "out" : "in"}] $bit]
    } else {
        error "$port: no port of the east edge meets it"
    }
    if {![dict exists $edge_slots $partner]} { error "$port meets $partner, which has no pin" }
    lassign [dict get $edge_slots $partner] layer y
    put $port west $layer 0.0 $y
}
if {[llength [dict get $express west]] != [dict size $edge_slots]} {
    error "west edge: [llength [dict get $express west]] ports against [dict size $edge_slots] on the east edge"
}

# NORTH: LOCAL PORTS
# Each local port sits straight above the tile pin that it meets, on the same layer.
foreach port [ports local*] {
    set pin [tile_pin $port]
    if {$pin eq ""} { error "$port meets no tile pin" }
    lassign $pin layer x y
    put $port north $layer $x $height
}

# SOUTH: TILE SCAN PORTS
# The tiles' chains leave straight below their own scan pins.
set central {}
foreach port [concat [ports scan_in*] [ports scan_out*]] {
    set pin [tile_pin $port]
    if {$pin eq ""} { lappend central $port; continue }
    lassign $pin layer x y
    put $port south $layer $x 0.0
}

# SOUTH: CLOCKS, RESETS, APB AND THE TOP'S CHAINS
# clk takes the middle track, where the trunk starts, with pclk and scan_clk beside it. The rest spread out from
# the middle on every second free M5 track, where the APB registers and the synchronizers are placed.
set middle [expr {$width / 2}]
set clock_slots [lsort -command {apply {{a b} {
    expr {abs($a - $::middle) < abs($b - $::middle) ? -1 : 1}
}}} [tracks M7 [expr {$middle - 2}] [expr {$middle + 2}] 4]]
foreach port {clk pclk scan_clk} slot [lrange $clock_slots 0 2] {
    put $port south M7 $slot 0.0
}
set others [concat {rst_n presetn scan_mode scan_en} $central [ports apb_*]]
set slots [lsort -command {apply {{a b} {
    expr {abs($a - $::middle) < abs($b - $::middle) ? -1 : 1}
}}} [tracks M5 [expr {$middle - 60}] [expr {$middle + 60}] 2]]
set slots [lmap x $slots { if {[free south M5 $x]} { set x } else continue }]
foreach port $others x [lrange $slots 0 [llength $others]-1] {
    put $port south M5 $x 0.0
}

# every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
