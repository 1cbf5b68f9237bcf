source $::env(FLOW_COMMON)/modes.tcl
source $::env(FLOW_COMMON)/hold_prune.tcl
source $::env(FLOW_LEVEL)/lookup_skew.tcl
set reports $::env(REPORTS)
file mkdir $reports
set output [file rootname $::env(STAGE_OUTPUT)]
set input [file rootname $::env(STAGE_INPUT)]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DESIGN
# Those of the routing stage by default; a sign-off run's extraction can be named instead.
set spef $input.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} { set spef $::env(ECO_SPEF) }
read_spef $spef
read_modes

# CELLS AND NETS BEFORE THE ROUND
proc place_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [place_of $inst]
    }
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
set places_before [cell_places]
set pins_before [net_pins]

# ROUNDS
# The prune round takes hold buffers out and routes the changes. The repair round mends what then fails, on the
# prune round's own extraction, because the merged nets have no parasitics until they are routed. The final round
# repeats the repair on the repair round's own extraction: the repair times the nets that it changes on global
# routes, and on tile-k12 with the tighter adv and segment_base budgets its last estimate of -0.1 ps became -7.1 ps
# once routed (express_west_out_adv[2], behind an inverter that the repair had sized down).
set step $::env(ECO_STEP)
set stage [dict get {prune eco_prune repair eco_repair final eco} $step]
remove_fillers
global_route -start_incremental
set removed {}
set pruned_chains {}
if {$step eq "prune"} {
    # HOLD BUFFERS ON THE LOCAL INPUTS
    # Hold is repaired at the clock tree and global route on estimated wires, which leaves the local inputs padded
    # past the margin at FF once routed. Only chains fed by a local input are pruned.
    # The margin is the flow's own 6 ps, which this extraction already reads 2 to 3 ps below sign-off at FF. The
    # top's late tiles (4 and 5, up to 12 ps after its mean at FF) and flat timing's 4 to 6 ps are left to the top's
    # hold cells beside each local pin, because those tiles also have 15 to 18 ps more setup there and a pad kept in
    # the tile costs all eight tiles.
    set margin 6.0
    set chains {}
    foreach chain [hold_chains $block] {
        set starts [lmap pin [get_fanin -to [get_pins [[lindex $chain 0] getName]/A] -startpoints_only] {
            get_full_name $pin
        }]
        set local_starts [lsearch -all -inline -regexp $starts {^local_(in_data|in_valid|in_side|out_ready)}]
        if {[llength $local_starts]} { lappend chains $chain }
    }
    foreach chain $chains { lappend removed {*}[prune_chain $chain $scenes $margin] }
    set pruned_chains [list eco_local_hold_chains [llength $chains] \
        eco_local_hold_buffers [tcl::mathop::+ 0 {*}[lmap chain $chains { llength $chain }]]]
    puts "hold buffers on the local inputs: [lindex $pruned_chains 3] in [llength $chains] chains,\
        [llength $removed] taken out"
} else {
    # REPAIR OF WHAT FAILS
    # Only what fails is repaired, so that a setup miss alone does not pad every end that meets hold narrowly. The
    # repair takes the settings of the tile's earlier repairs.
    source $::env(REPAIR_HOOK)
    set setup_misses 0
    set hold_misses 0
    foreach scene $scenes {
        if {[worst_slack -max -scene $scene] < 0} { incr setup_misses }
        if {[worst_slack -min -scene $scene] < 0} { incr hold_misses }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "scenes that fail setup: $setup_misses, hold: $hold_misses; slew and capacitance violations: $limits"
    if {$limits} { repair_design }

    # LATER CLOCK FOR LOOKUPS STILL SHORT
    # The lookup registers are chosen at the clock tree on placement estimates. ring_east_in_side[1] then kept
    # -1.4 ps into an entry's stored_route[3] once routed, with 38.6 ps of hold and 417 ps on its outputs, and had not
    # been chosen (tile-t13). Each round gives the registers still short of setup the same later clock.
    set lookup_delay_short 0.0
    set lookup_figures [delay_lookup_registers $stage]
    puts $lookup_figures
    if {[lindex $lookup_figures 5]} {
        set setup_misses 0
        foreach scene $scenes {
            if {[worst_slack -max -scene $scene] < 0} { incr setup_misses }
        }
    }
    if {$setup_misses} { repair_timing -setup }

    # LINK OUTPUTS AT THE ABUTMENT, AND SEGMENT_BASE
    # An end tile's ring and express outputs reach the segment edge behind the top's port buffer and must be there
    # 300 ps after the mean, so this repair holds them to 450 ps, and the adv outputs to the express adv outputs'
    # 495 ps: at 450 ps, tile 0's west_ring_out_adv[3] reached the segment edge 300.25 ps after the mean in flat
    # timing (tile-k12, top-n15). segment_base comes from one top register to all eight tiles and reached the far
    # tile 356 ps after the mean at SS, and the tile's timing view asks 12.9 ps less setup at that pin than the
    # tile's own netlist in flat timing (setup -7.52 ps into u_control.self_id), so this repair holds it to 375 ps.
    # Synthesis and placement keep the constraints' 340 and 300 ps, at which the express side inputs close, and the
    # constraints are read again after, so the tile's sign-off times these pins at those budgets and flat timing
    # at the top's own arrivals.
    set_mode func
    set link_outputs [get_ports -filter "direction == output" {ring_east_* ring_west_* express_east_* express_west_*}]
    set adv_outputs [get_ports {express_east_out_adv* express_west_out_adv* ring_east_out_adv* ring_west_out_adv*}]
    set_output_delay {*}[at_mean_arrival clk] -max 450 [lmap port $link_outputs {
        if {$port in $adv_outputs} continue
        set port
    }]
    set_output_delay {*}[at_mean_arrival clk] -max 495 $adv_outputs
    set_input_delay {*}[at_mean_arrival clk] -max 375 [get_ports segment_base*]
    if {[worst_slack -max -scene ss] < 0} { repair_timing -setup }
    read_modes
    if {$hold_misses} { repair_timing -hold -hold_margin 6 }
}

# NOTHING CHANGED
# The input is passed on byte for byte, so a round without work changes nothing.
if {[cell_places] eq $places_before && [net_pins] eq $pins_before} {
    puts "nothing changed: $::env(STAGE_INPUT) is passed on unchanged"
    foreach extension {def spef} { file copy -force $input.$extension $output.$extension }
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    set previous [open $reports/[dict get {prune route.summary.txt repair eco_prune.summary.txt \
        final eco_repair.summary.txt} $step]]
    if {![regexp {route_violations ([0-9]+)} [read $previous] -> violations]} { error "no router violation count" }
    close $previous
    set figures [slack_figures]
    lappend figures route_violations $violations {*}$pruned_chains eco_pruned_buffers 0 eco_changed_cells 0 \
        eco_rerouted_nets 0
    set summary [open $reports/$stage.summary.txt w]
    foreach {key value} $figures { puts $summary "$key $value" }
    close $summary
    print_figures $figures
    exit
}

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
# A net is routed again if its pins changed or one of its cells was added, moved or resized.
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
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUND DATABASE
# Both files are written before the extraction in the reports, which drops the router's patches from the design.
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# REPORTS
source $::env(FLOW_LEVEL)/routed_reports.tcl
set summary [open $reports/$stage.summary.txt a]
foreach {key value} $pruned_chains { puts $summary "$key $value" }
puts $summary "eco_pruned_buffers [llength $removed]"
puts $summary "eco_changed_cells $changed"
puts $summary "eco_rerouted_nets [dict size $touched]"
close $summary
