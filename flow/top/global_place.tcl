source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tile_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}] }
}
set strip_top 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top < $tile_bottom} { set strip_top [expr {max($strip_top, $top)}] }
}
set strip_bottom [[$block getCoreArea] yMin]

# EXPRESS STAGES UNDER THEIR TILES
# Stage k sits between its sender under tile k-1 and its receiver under tile k+1, where any place gives the same
# wire, so the placer would spread it over three tiles. A fence over the upper half of the strip under tile k keeps
# both halves of each link short and leaves the lower half to the counters, APB and synchronizers.
for {set index 0} {$index < 8} {incr index} {
    set tile [[$block findInst u_tile$index] getBBox]
    set region [odb::dbRegion_create $block express_stage$index]
    odb::dbBox_create $region [$tile xMin] [expr {($strip_bottom + $strip_top) / 2}] [$tile xMax] $strip_top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region express_stage$index]
    foreach inst [$block getInsts] {
        if {[string match "g_slice\\\[$index\\\].u_express_stage.*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
        }
    }
    puts "express stage $index: [llength [$group getInsts]] cells fenced under u_tile$index"
}

# WAIT PORT REGISTERS AT THEIR EDGES
# The wait ports' registers talk to the middle of the strip over a whole cycle and to their pins over the 300 ps
# budget, yet the placer drew them halfway to the middle (top-t17: east_wait_heard at x 510 um, -31.2 ps at
# sign-off). A fence in the lower half of the strip at each end holds them beside their pins.
set fence_width [expr {15 * [$block getDbUnitsPerMicron]}]
foreach {side index} {west 0 east 7} {
    set tile [[$block findInst u_tile$index] getBBox]
    set x0 [expr {$side eq "west" ? [$tile xMin] : [$tile xMax] - $fence_width}]
    set region [odb::dbRegion_create $block ${side}_wait]
    odb::dbBox_create $region $x0 $strip_bottom [expr {$x0 + $fence_width}] [expr {($strip_bottom + $strip_top) / 2}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${side}_wait]
    foreach inst [$block getInsts] {
        if {[string match "${side}_wait_heard*" [$inst getName]] || [string match "${side}_wait_out*" [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "$side wait registers: [llength [$group getInsts]] cells fenced at the $side end"
}

# MARGINS
# The rows of the north, east and west margins are kept for the port buffers and the hold pads beside them, so
# the placer sees them blocked until the clock tree stage puts the buffers in. The blockage is soft, because the
# margins' taps stand under it.
set die [$block getDieArea]
[odb::dbBlockage_create $block [$die xMin] $strip_top [$die xMax] [$die yMax]] setSoft

# SOUTH PIN CLUSTERS
# The scan and APB pins stand along the south edge in clusters of 12 to 103 pins, a few microns wide. Cells packed
# under a cluster leave its pins no tracks: in top-t10, 233 cells stood in the 3 um under tile 3's scan pins against
# 104 in top-t6, and detailed routing took 74 iterations there. The placer keeps 4 um under each cluster and 2 um to
# either side free. The blockage is soft, so that the port buffers can still be legalized beside their pins.
set dbu [$block getDbUnitsPerMicron]
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == [$die yMin]} { lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
if {![llength $south_pins]} { error "no pins on the south edge" }
set clusters {}
foreach x [lsort -integer $south_pins] {
    if {![llength $clusters] || $x - [lindex $clusters end 1] > 5 * $dbu} {
        lappend clusters [list $x $x]
    } else {
        lset clusters end 1 $x
    }
}
foreach cluster $clusters {
    lassign $cluster first last
    [odb::dbBlockage_create $block [expr {$first - 2 * $dbu}] $strip_bottom [expr {$last + 2 * $dbu}] \
        [expr {$strip_bottom + 4 * $dbu}]] setSoft
}
puts "south pin clusters kept free: [llength $clusters]"

# GLOBAL PLACEMENT
# Timing-driven, with the port delays against the clock tree still to be built. The strip is sparse, so the
# density target only acts on the cluster that timing draws to the middle of its lower half: the counter banks, the
# counter read mux, the APB registers and the configuration crossing, all within x 340 to 560 um. Repair adds about
# half again to that cluster's area, so it is placed at 0.45. At 0.6 it reached 85 to 105% of the rows around
# x 460 um after placement (top-t12), and no ECO routing there settled beside the M7 strap at x 462 um.
global_placement -timing_driven {*}$::env(GLOBAL_PLACE_OPTIONS) -density 0.45

# The fences guide global placement only. Repair buffers join no group, and legalizing them out of a fence would
# move them far, so the fences are removed before the netlist changes.
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(STAGE_OUTPUT)
