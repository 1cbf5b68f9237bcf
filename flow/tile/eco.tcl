source $::env(FLOW_COMMON)/modes.tcl
set reports $::env(REPORTS)
file mkdir $reports
set output [file rootname $::env(STAGE_OUTPUT)]
set input [file rootname $::env(STAGE_INPUT)]

# PARASITICS OF THE ROUTED DESIGN
# Those of the routing stage by default; a sign-off run's extraction can be named instead.
set spef $input.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} { set spef $::env(ECO_SPEF) }
read_spef $spef
read_modes

# WHAT IS LEFT TO FIX
set setup_misses 0
set hold_misses 0
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0} { incr setup_misses }
    if {[worst_slack -min -scene $scene] < 0} { incr hold_misses }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "scenes that fail setup: $setup_misses, hold: $hold_misses; slew and capacitance violations: $limits"

# NOTHING TO FIX
# The routed design is passed on byte for byte, so an ECO round without work changes nothing.
if {!$setup_misses && !$hold_misses && !$limits} {
    puts "nothing to repair: $::env(STAGE_INPUT) is passed on unchanged"
    foreach extension {def spef} { file copy -force $input.$extension $output.$extension }
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    set figures [slack_figures]
    lappend figures eco_changed_cells 0 eco_rerouted_nets 0
    set summary [open $reports/eco.summary.txt w]
    foreach {key value} $figures { puts $summary "$key $value" }
    close $summary
    print_figures $figures
    exit
}

# CELLS AND NETS BEFORE THE REPAIR
set block [ord::get_db_block]
proc place_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [place_of $inst] }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $pins
}
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]

# REPAIR
# Only what fails is repaired, so that a setup miss alone does not pad every end that meets hold narrowly.
global_route -start_incremental
if {$limits} { repair_design }
if {$setup_misses} { repair_timing -setup }
if {$hold_misses} { repair_timing -hold -hold_margin 6 }

# LEGAL PLACES FOR NEW AND RESIZED CELLS
# Unchanged cells are locked while the placer runs, so only the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
    if {[dict get $places_before $name] eq [place_of $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# WIRES OF THE TOUCHED NETS
# A net is routed again if its pins changed or one of its cells was moved, resized or added.
set touched {}
set changed 0
dict for {name place} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cells new, moved or resized: $changed, nets routed again: [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTE AND FILLERS
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ECO DATABASE
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# REPORTS
set stage eco
source $::env(FLOW_LEVEL)/routed_reports.tcl
set summary [open $reports/eco.summary.txt a]
puts $summary "eco_changed_cells $changed"
puts $summary "eco_rerouted_nets [dict size $touched]"
close $summary
