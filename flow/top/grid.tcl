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
# Rails exist in the south strip only, where the rows are. The strip has no M5 or M6 straps, which leaves its
# M4 and M6 to the express wiring, so the rails rise to M7 through via stacks.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 STRAPS
# Vertical pairs over the whole outline. Over the tiles they land on the tiles' M6 supply pins.
set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 1.0 -extend_to_boundary

# M8 STRAPS
# M8 carries power only, so it is nearly covered: pairs of the widest strap that the deck allows
# (2 um less margin) every 5.2 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 0.5 -extend_to_boundary

# M9 STRAPS UNDER THE BUMPS
# Each bump column gets a bundle of four straps across the bump's 16 um. The straps of one net stand 4 um apart,
# because the grid generator drops a strap of the same net that comes closer. VDD columns lie at 25 + 50 i um and
# VSS columns at 50 i um, so the VSS bundles at the two edges are half bundles that the abutting segments
# complete. A strap offset counts to its centre from the core's edge.
set bump_pitch 50.0
set bundle {-6.0 -2.0 2.0 6.0}
set strap 1.6
foreach net {VDD VSS} first {25.0 0.0} {
    foreach shift $bundle {
        set centre [expr {$first + $shift}]
        if {$centre - $strap / 2 < 0} { set centre [expr {$centre + $bump_pitch}] }
        add_pdn_stripe -grid top -layer M9 -nets $net -width $strap -pitch $bump_pitch \
            -offset [expr {$centre - $core_left}] -extend_to_boundary -allow_out_of_core
    }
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

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
