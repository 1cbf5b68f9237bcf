source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan_cells.tcl

# CELL AREA WITH SCAN
# Every plain flop is counted at the area of its scan twin, which replaces it right after this stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# The core is held at 289 rows of 1945 sites, the outline that the top's floorplan is drawn for (64% of the cell area
# with scan in tile-e1). Derived afresh from each synthesis, a few square microns more widened the tile by 4 sites and
# took the die over its 8,600 um2 goal (tile-g4).
set rows 289
set sites 1945
set margin 1.08
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$rows * $row_height * $sites * $site_width}]
puts [format "cell area with scan %.1f um2, %.1f%% of a core of %d rows of %d sites (%.2f x %.2f um)" \
    $area [expr {100 * $area / $core_area}] $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PINS
source $::env(FLOW_LEVEL)/pins.tcl

# TAPS
# Taps every 25 um keep every cell well within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# POWER GRID
source $::env(FLOW_LEVEL)/pdn.tcl

report_design_area
write_db $::env(STAGE_OUTPUT)
