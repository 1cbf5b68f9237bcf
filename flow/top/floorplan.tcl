source $::env(FLOW_COMMON)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [$db findMaster fernie_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap_up {value step} { expr {$step * ceil($value / $step - 1e-9)} }

# OUTLINE
# The width is the least multiple of the bump pitch that leaves a channel of at least 4 um between tiles, which is
# room enough for the straight ring wires. The tile pitch, on the 0.144 um step of the M3 and M5 tracks, is the
# least that keeps the channel across an abutment, the east and west margins together, within the channel limit.
# The margins are thus as wide as the limit allows, because they hold a buffer for each of the 326 ring ports of
# an end tile, and each such port needs two nets there.
set bump_pitch 50.0
set least_channel 4.0
set channel_limit 12.0
set width [expr {$bump_pitch * ceil(8 * ($tile_width + $least_channel) / $bump_pitch - 1e-9)}]
set step_x [expr {round(0.144 * $dbu)}]
set least_pitch [expr {($width - $channel_limit - $tile_width) / 7}]
set pitch [expr {round(ceil(max($least_pitch, $tile_width + $least_channel) * $dbu / $step_x - 1e-9)) * $step_x}]
set channel [expr {[microns $pitch] - $tile_width}]
set abutment [expr {$width - 7 * [microns $pitch] - $tile_width}]
if {max($channel, $abutment) > $channel_limit} {
    error [format "no tile pitch fits: channel %.3f um, across the abutment %.3f um" $channel $abutment]
}

set strip 30.0
set north_margin 4.0
set row_height 0.27
set align_step 0.192
set core_left 0.54

# The tracks are laid once on a provisional outline, so that the tiles can be put on them. The outline is then
# laid again with its final height.
proc outline {width height} {
    set core_left $::core_left
    set row_height $::row_height
    initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $width $height] \
        -core_area [list $core_left $row_height [expr {$width - $core_left}] [expr {$height - $row_height}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
outline $width [expr {2 * ($strip + $tile_height)}]

# TRACK ALIGNMENT
# The shift, in nanometres within one step, that puts the most tile pins of the given direction on the top's
# tracks, so that the wires to them run straight on track.
proc aligned_shift {tile vertical step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach mterm [$tile getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {($layer eq "NULL") || (([$layer getDirection] eq "VERTICAL") != $vertical)} continue
                set grid [$block findTrackGrid $layer]
                if {$grid eq "NULL"} continue
                lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count pitch
                set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                lappend centres [expr {$centre - $origin}] $pitch
            }
        }
    }
    set best 0
    set best_count -1
    for {set shift 0} {$shift < round($step * $dbu)} {incr shift} {
        set count 0
        foreach {centre pitch} $centres {
            if {($centre + $shift) % $pitch == 0} { incr count }
        }
        if {$count > $best_count} { set best $shift; set best_count $count }
    }
    set total [expr {[llength $centres] / 2}]
    puts [format "tile pins on track with a shift of %d nm: %d of %d" $best $best_count $total]
    return $best
}
set shift_x [aligned_shift $tile 1 [microns $step_x]]
set shift_y [aligned_shift $tile 0 $align_step]

# TILES
set tile_y [expr {int(floor($strip / $align_step)) * round($align_step * $dbu) + $shift_y}]
set height [snap_up [expr {[microns $tile_y] + $tile_height + $north_margin}] $row_height]
outline $width $height
set first_x [expr {round(($width - 7 * [microns $pitch] - $tile_width) / 2 * $dbu)}]
set first_x [expr {$first_x - $first_x % $step_x + $shift_x}]
for {set index 0} {$index < 8} {incr index} {
    set x [expr {$first_x + $index * $pitch}]
    place_macro -macro_name u_tile$index -location [list [microns $x] [microns $tile_y]] -orientation R0 -exact
    [$block findInst u_tile$index] setPlacementStatus FIRM
}

# ROWS
# The south strip keeps its rows up to a keep-out below the tiles, which leaves their south pins room. Above it,
# rows stay in the north margin, where every local port gets its buffer and any hold pad next to its pin, and in
# the east and west margins, where every ring port gets its own. A short gap keeps cells off the tiles' pins. The
# channels between tiles keep no rows.
set keep_out 2.0
set edge_gap 0.3
set strip_top [expr {[microns $tile_y] - $keep_out}]
set tile_top [expr {[microns $tile_y] + $tile_height}]
set west_end [expr {[[[$block findInst u_tile0] getBBox] xMin] - round($edge_gap * $dbu)}]
set east_start [expr {[[[$block findInst u_tile7] getBBox] xMax] + round($edge_gap * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $strip_top + 1e-6 || [microns [$box yMin]] >= $tile_top + $edge_gap - 1e-6} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set core_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($west_end - $row_x) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + $site_width * int(ceil(double($east_start - $row_x) / $site_width))}]
    set east_sites [expr {($core_right - $east_x) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
}

# TAPS
# Taps every 25 um keep every cell well within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# PINS
source $::env(FLOW_LEVEL)/pins.tcl

# FIGURES
set lines [list [format "outline %.3f x %.3f um, ratio %.2f" $width $height [expr {$width / $height}]]]
lappend lines [format "tile %.3f x %.3f um" $tile_width $tile_height]
set tiles [lsort -real -index 1 [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    set box [$inst getBBox]
    list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]
}]]
set previous ""
foreach entry $tiles {
    lassign $entry name left bottom right
    set gap [expr {$previous eq "" ? $left : $left - $previous}]
    lappend lines [format "%s at %.3f %.3f, gap to its west %.3f um" $name $left $bottom $gap]
    set previous $right
}
lappend lines [format "east margin %.3f um" [expr {$width - $previous}]]
set strip_rows_top 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top < $tile_y} { set strip_rows_top [expr {max($strip_rows_top, $top)}] }
}
lappend lines [format "south strip %.3f um, of which %.3f um of rows, north margin %.3f um" [microns $tile_y] \
    [expr {[microns $strip_rows_top] - $row_height}] [expr {$height - [microns $tile_y] - $tile_height}]]
lappend lines [format "north margin rows from %.3f um" [expr {$tile_top + $edge_gap}]]
puts [join $lines \n]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [join $lines \n]
close $report

report_design_area
write_db $::env(STAGE_OUTPUT)
