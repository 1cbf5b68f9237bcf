source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source $::env(FLOW_LEVEL)/trunk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPAIR
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
repair_timing -setup

# CLOCK GATES
# Each counter bank's clock gates drive their registers without a tree of their own, so they stand among them. They
# move after repair, which would otherwise buffer their long enable wires for slew, and before the scan_en tree,
# whose leaves are placed among the pins that they drive.
source $::env(FLOW_COMMON)/gate_placement.tcl

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. It runs from a buffer at its pin along a balanced trunk to one
# tap under each tile, and from there through one level of leaf buffers, each at the middle of up to 32 sinks of
# its slice. The nets are kept from later repairs, which would otherwise grow a deep chain of their own.
# Global placement and repair have already buffered the net. Their buffers are taken out, and their sinks join the
# new tree.
proc enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} { error "scan_en passes an inverter, [$inst getName]" }
        if {![string match BUF* $master]} {
            lappend sinks $iterm
            continue
        }
        lappend ::old_enable_buffers $inst
        lappend sinks {*}[enable_sinks [[$inst findITerm Y] getNet]]
    }
    return $sinks
}
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set old_enable_buffers {}
set sinks [enable_sinks $enable_net]
foreach inst $old_enable_buffers {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
}
set box [$enable_port getBBox]
set root [trunk_cell scan_en_root BUFx12f_ASAP7_75t_R [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0.54 \
    $enable_net]
set tile_positions [tile_pin_positions scan_en]
set trunk_y 13.5
set taps [build_trunk scan_en_trunk BUFx12f_ASAP7_75t_R $root [expr {[$box xMin] / double($dbu)}] $tile_positions \
    $trunk_y 120.0]
set slices {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
    dict lappend slices [nearest $tile_positions $x] [list $iterm $x $y]
}
set leaves 0
set cluster 32
dict for {slice members} $slices {
    set tap [lindex $taps $slice]
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first [expr {2 * $cluster}]} {
        set column [lsort -real -index 2 [lrange $members $first [expr {$first + 2 * $cluster - 1}]]]
        for {set start 0} {$start < [llength $column]} {incr start $cluster} {
            set group [lrange $column $start [expr {$start + $cluster - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
            set y [expr {min($y, 27.0)}]
            set leaf [trunk_cell scan_en_leaf BUFx6f_ASAP7_75t_R $x $y $tap]
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr leaves
        }
    }
}
set tree_nets [list $enable_net $root]
foreach prefix {scan_en_root scan_en_trunk scan_en_leaf} {
    foreach inst $::trunk_insts($prefix) { lappend tree_nets [[$inst findITerm Y] getNet] }
}
foreach net $tree_nets { set_dont_touch [get_nets [$net getName]] }
global_connect
puts "scan_en tree: [llength $sinks] sinks, [llength $old_enable_buffers] buffers of placement taken out, $::trunk_cells(scan_en_trunk) trunk cells, $leaves leaf buffers"

# LEGAL PLACEMENT
detailed_placement
# Swaps for wire length are kept within 5 um, so the express stages stay under their tiles.
improve_placement -max_displacement 5
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
