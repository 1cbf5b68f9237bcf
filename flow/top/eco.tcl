source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
file mkdir $reports
set output [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

proc write_lines {file lines} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# Each standard cell as name, master, place and signal nets, to find what a repair changed.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        set nets [lmap iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] getName
        }]
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# PARASITICS
# The final reports' extraction times the routed design as it stands.
read_spef $::env(SPEF)
read_constraints
set before [slack_report]
set failing 0
foreach scene {func_ss func_ff shift_ss shift_ff} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { incr failing }
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[regexp {[0-9]+\s+(violation|\(VIOLATED\))} $electrical]} { incr failing }

# REPAIR
# Only new and resized cells may move: every standing cell is locked through the legalization.
set old [cell_states]
set touched {}
if {$failing} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 0
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old [$inst getName]]} continue
        if {[lindex [dict get $old [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Nets of every cell that is new, gone, resized or moved lose their wires and are routed again.
    set new [cell_states]
    foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set was [expr {[dict exists $old $name] ? [dict get $old $name] : ""}]
        set is [expr {[dict exists $new $name] ? [dict get $new $name] : ""}]
        if {$was eq $is} continue
        foreach net [concat [lindex $was 3] [lindex $is 3]] { dict set touched $net 1 }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
}

if {![dict size $touched]} {
    # NOTHING TO MEND
    # The routed database is passed on unchanged, byte for byte.
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file copy -force [file rootname $::env(STAGE_INPUT)].def $output.def
    write_lines $reports/eco.summary.txt [concat [list "no cell changed, the routed database is passed on as it is"] \
        $before]
    return
}

# ROUTE THE CHANGES
detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# TIMING AFTER
# A round that leaves more negative slack than it found, over all scenes, is dropped, and the routed database is
# passed on unchanged.
proc negative_slack {lines} {
    set total 0.0
    foreach line $lines {
        if {[regexp {TNS +(-?[0-9.]+) ps} $line -> tns]} { set total [expr {$total + $tns}] }
    }
    return $total
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
read_constraints
set after [slack_report]
set kept [expr {[negative_slack $after] >= [negative_slack $before]}]
if {!$kept} {
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file copy -force [file rootname $::env(STAGE_INPUT)].def $output.def
    file delete $output.spef
}
set verdict [expr {$kept ? "kept" : "dropped, because it left more negative slack than it found"}]
write_lines $reports/eco.summary.txt [concat [list "the round was $verdict" "nets routed again [dict size $touched]" \
    "router violations $violations" "before"] $before [list "after"] $after]
