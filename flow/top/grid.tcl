source $::env(FLOW_COMMON)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
# Rails exist wherever there are rows. The strip has no M5 or M6 straps, which leaves its M4 and M6 to the express
# wiring, so the rails rise to M7 through via stacks.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 STRAPS
# Each strap runs the full height, so it also lands on the tiles' M6 pins and on the rails of any row. The command
# wants a pitch even for a single strap.
set m7_width 0.544
set m7_straps {}
proc m7_strap {net centre} {
    add_pdn_stripe -grid top -layer M7 -nets $net -width $::m7_width -pitch 10.0 -number_of_straps 1 \
        -offset [expr {$centre - $::core_left}] -extend_to_boundary
    lappend ::m7_straps [list $net [expr {$centre - $::m7_width / 2}] [expr {$centre + $::m7_width / 2}]]
}

set tile_master [[ord::get_db] findMaster fernie_tile]
set tile_half [expr {double([$tile_master getWidth]) / $dbu / 2}]
set centres {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centres [lsort -real $centres]

# The straps are laid out from each tile's centre, so that every tile sees the same M7 whatever its place on the
# bump grid. The sign-off solve hangs a tile's whole current at the middle of its M6 pin straps, so a spine of
# eight straps of alternating nets stands on the centre line, each 0.544 um clear of the next. Pairs follow every
# 5.4 um out to the tile's edges, which also brings most points of the strip's rails within 2.7 um of a via stack.
set spine {VSS -3.808 VDD -2.72 VSS -1.632 VDD -0.544 VSS 0.544 VDD 1.632 VSS 2.72 VDD 3.808}
set pair_pitch 5.4
set pair_half 0.544
foreach centre $centres {
    foreach {net offset} $spine { m7_strap $net [expr {$centre + $offset}] }
    for {set k 1} {$k * $pair_pitch < $tile_half - 1.0} {incr k} {
        foreach side {-1 1} {
            set at [expr {$centre + $side * $k * $pair_pitch}]
            m7_strap VDD [expr {$at - $pair_half}]
            m7_strap VSS [expr {$at + $pair_half}]
        }
    }
}

# one pair in each channel and in each of the east and west margins
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    set at [expr {($left + $right) / 2}]
    m7_strap VDD [expr {$at - $pair_half}]
    m7_strap VSS [expr {$at + $pair_half}]
}
# The grid generator keeps a strap whole inside the core, so the east pair stands further in than the west one.
m7_strap VDD 1.0
m7_strap VSS 2.088
m7_strap VDD [expr {$width - 2.288}]
m7_strap VSS [expr {$width - 1.2}]

# ROWS OUT OF REACH
# The tap step cuts the north margin's lowest rows around each tile with its 2 um halo, which leaves in every channel
# a piece of six or seven sites that holds only its two end taps. Its rails lie between the channel's VDD and VSS
# straps, and pdngen would tie them up with a minimum-width M7 strap whose V7 cuts to the M8 strap above have no
# enclosure (V7.M7.EN.1). A row that does not lie under an M7 strap of each net is removed here with its cells.
set dropped_rows 0
set dropped_cells 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left [expr {double([$box xMin]) / $dbu}]
    set row_right [expr {double([$box xMax]) / $dbu}]
    set reached {}
    foreach strap $m7_straps {
        lassign $strap net left right
        if {$left < $row_right && $right > $row_left} { dict set reached $net 1 }
    }
    if {[dict exists $reached VDD] && [dict exists $reached VSS]} continue
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] \
            && [$cell xMax] <= [$box xMax]} {
            odb::dbInst_destroy $inst
            incr dropped_cells
        }
    }
    odb::dbRow_destroy $row
    incr dropped_rows
}
puts "rows under no M7 strap of each net: $dropped_rows removed, with $dropped_cells cells"

# M8 STRAPS
# M8 carries power only and is the one layer that takes a tile's current sideways to the bump columns, so it is
# covered as far as the deck allows: pairs of 2 um straps, its widest, 1 um apart, its spacing for wide metal.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5 -extend_to_boundary

# M9 STRAPS
# Twelve straps of 2 um in each 50 um bump period, 4.17 um apart: four under each VDD bump, four under each VSS
# bump, and two of each net between the bumps, which carry current up and down the die. Straps any closer are
# dropped by the grid generator. VDD columns lie at 25 + 50 i um and VSS columns at 50 i um, so the VSS bundles at
# the two edges are half bundles that the abutting segments complete. A strap offset counts to its centre from the
# core's edge.
set bump_pitch 50.0
set m9_width 2.0
set m9_nets {VSS VSS VDD VSS VDD VDD VDD VDD VSS VDD VSS VSS}
set m9_step [expr {$bump_pitch / [llength $m9_nets]}]
for {set index 0} {$index < [llength $m9_nets]} {incr index} {
    set net [lindex $m9_nets $index]
    set centre [expr {($index + 0.5) * $m9_step}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
        -offset [expr {$centre - $core_left}] -extend_to_boundary -allow_out_of_core
}

# VIAS
# Cuts of V6 stand at least 78 nm apart and those of V8 114 nm, or the deck's via spacing fails; the stacks from
# M2 to M7 pass through V6 too.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -macro -cells fernie_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The bumps below are the only supply pins.
pdngen -dont_add_pins

# BUMPS
# Each bump becomes a pin of its net on the M9 straps inside its 16 um square, clipped at the outline. These pins
# are where the grid is fed, so IR is judged from the real bump positions.
set bump_half 8.0
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} first {25.0 0.0} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m9} { lappend straps [list [$wire xMin] [$wire xMax]] }
        }
    }
    set count 0
    for {set x $first} {$x <= $width + 1e-6} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first} {$y <= $height + 1e-6} {set y [expr {$y + $bump_pitch}]} {
            set left [expr {round(max(0.0, $x - $bump_half) * $dbu)}]
            set right [expr {round(min($width, $x + $bump_half) * $dbu)}]
            set bottom [expr {round(max(0.0, $y - $bump_half) * $dbu)}]
            set top [expr {round(min($height, $y + $bump_half) * $dbu)}]
            set bpin [odb::dbBPin_create $bterm]
            foreach pair $straps {
                lassign $pair strap_left strap_right
                if {$strap_right <= $left || $strap_left >= $right} continue
                set box_left [expr {max($strap_left, $left)}]
                odb::dbBox_create $bpin $m9 $box_left $bottom [expr {min($strap_right, $right)}] $top
            }
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    puts "$net_name: $count bumps"
}

# NARROW M7
# Every M7 shape of the grid must be a full strap. A narrower one is a strap that pdngen added by itself to tie up
# rails that no strap reaches.
set m7 [[[ord::get_db] getTech] findLayer M7]
set narrow {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            if {[$wire getDX] < round($m7_width * $dbu)} {
                lappend narrow [format "%s %.3f um wide at x %.3f, y %.3f to %.3f um" $net_name \
                    [expr {double([$wire getDX]) / $dbu}] [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
}
if {[llength $narrow]} { error "M7 grid shapes narrower than a strap:\n[join $narrow \n]" }

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
