source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
source $::env(FLOW_COMMON)/hold_prune.tcl
source $::env(FLOW_LEVEL)/input_pads.tcl
source $::env(FLOW_LEVEL)/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
file mkdir $reports
set output [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

proc negative_slack {lines} {
    set total 0.0
    foreach line $lines {
        if {[regexp {TNS +(-?[0-9.]+) ps} $line -> tns]} { set total [expr {$total + $tns}] }
    }
    return $total
}

# The worst slack of each scene and check over its path groups.
proc worst_slacks {lines} {
    set worst {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+(setup|hold)\s.*WNS +(-?[0-9.]+) ps} $line -> scene check slack]} continue
        set key "$scene $check"
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    return $worst
}

# Whether a round leaves a worse worst slack in any scene and check, and whether it betters one, by half a ps.
proc worst_change {before after} {
    set worse 0
    set better 0
    set now [worst_slacks $after]
    dict for {key was} [worst_slacks $before] {
        if {![dict exists $now $key]} continue
        set is [dict get $now $key]
        if {$is < 0 && $is < $was - 0.5} { set worse 1 }
        if {$was < 0 && $is > $was + 0.5} { set better 1 }
    }
    list $worse $better
}

# ROUNDS
# The prune round takes out what the final clocks do not need and routes the changes. The repair round then
# repairs setup and hold on the prune round's own extraction, because nets merged by the first round have no
# parasitics until they are routed.
set step $::env(ECO_STEP)
set summary [dict get {prune eco.prune.summary.txt repair eco.summary.txt} $step]
set previous [dict get {prune route.summary.txt repair eco.prune.summary.txt} $step]
set file [open $reports/$previous]
if {![regexp {router violations ([0-9]+)} [read $file] -> router_violations]} { error "no router violation count" }
close $file

# PARASITICS
read_spef $::env(SPEF)
read_constraints
set before [slack_report]
set scenes {func_ss func_ff shift_ss shift_ff}

# Whether every path of a list meets hold; false for an empty list.
proc meets_hold {paths} {
    expr {[llength $paths] && [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] > 0}
}

# REPAIR
# Only new and resized cells may move: every standing cell is locked through the legalization.
set old [cell_states]
remove_fillers
global_route -start_incremental
set removed {}
set late_outputs {}
set round_lines {}
if {$step eq "prune"} {
    # A chain whose paths keep less than 8 ps of setup here is pruned down to 3 ps of hold, but one between a port
    # buffer and a tile pin is left to the repair round, which pads such pins again. Sign-off reads the top's input
    # paths 4 to 7 ps below this session (top-n9: west_express0_in_vc -1.5 ps here and -6.0 ps there,
    # local7_in_data[119] +1.2 and -5.5 ps).
    set margin 10.0
    set short_margin 3.0
    set setup_guard 8.0
    set chains [hold_chains $block]
    set hold_buffers [tcl::mathop::+ 0 {*}[lmap chain $chains { llength $chain }]]
    set short_chains 0
    foreach chain $chains {
        set head [get_pins [get_full_name [get_cells [[lindex $chain 0] getName]]]/A]
        if {[get_property $head slack_max] >= $setup_guard} {
            lappend removed {*}[prune_chain $chain $scenes $margin]
        } elseif {![feeds_tile $chain]} {
            lappend removed {*}[prune_chain $chain $scenes $short_margin]
            incr short_chains
        }
    }
    set prune_line [format "hold buffers %d in %d chains (%d short of setup), %d taken out" $hold_buffers \
        [llength $chains] $short_chains [llength $removed]]
    puts $prune_line

    # LINK OUTPUTS
    # The abutting segment's input budget takes every east and west output 300 ps after the mean clk edge. The
    # output's own check, against 300 ps of external delay, allows more, so a port that its data reaches later than
    # 290 ps after the mean at SS gets a strong buffer in place of the cell that drives it. Ports behind hold buffers
    # are left to the pruning above: both at once broke their hold by up to 75 ps in shift mode.
    set clock_mean [mean [dict values [register_latencies func_ss clk]]]
    set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    foreach port [get_ports -filter "direction == output" {east_* west_*}] {
        with_output_to_variable text { report_arrival -scene func_ss -digits 3 $port }
        if {![regexp {\(clk \^\) r [-0-9.]+:(-?[0-9.]+) f [-0-9.]+:(-?[0-9.]+)} $text -> rise fall]} continue
        if {max($rise, $fall) - $clock_mean <= 290.0} continue
        set net [[$block findBTerm [get_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^BUFx[2-5]f?_} [[$driver getMaster] getName]] || [is_hold_buffer $driver]} continue
            set feeds_hold 0
            foreach input [[[$driver findITerm A] getNet] getITerms] {
                if {[$input isOutputSignal] && [is_hold_buffer [$input getInst]]} { set feeds_hold 1 }
            }
            if {!$feeds_hold} { lappend late_outputs $driver }
        }
    }
    set late_line [format "link outputs later than 290 ps after the mean: %d, their drivers made BUFx6f" \
        [llength $late_outputs]]
    puts $late_line
    set round_lines [list $prune_line $late_line]

    # SCAN_MODE NETS
    # scan_mode is held by case analysis in both modes, so the nets behind it have no slew here unless the case is
    # lifted. The clock tree stage repairs them on placement estimates, and the routed wire then took the inverted
    # scan_mode over Liberty's 320 ps at SS (323.8 ps at sign-off in top-r4, 372.8 ps here on the same database).
    set resized [repair_slew]
    set slew_line [format "drivers of nets within 10%% of the slew limit at SS with scan_mode free: %d changed" \
        [llength $resized]]
    puts $slew_line
    puts [join $resized \n]
    lappend round_lines $slew_line {*}$resized
}
foreach driver $late_outputs { $driver swapMaster $strong_buffer }
if {$step eq "repair"} {
    # The nets from a port straight to a tile pin are held from setup repair too, which sized their pads up (above).
    set straight [straight_inputs]
    set straight_held [lmap net [straight_nets $straight] { if {[$net isDoNotTouch]} continue; set net }]
    set pads_held {}
    foreach net $straight_held {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend pads_held $inst
            }
        }
    }

    # Setup is repaired to 3 ps beyond zero: sign-off's extraction and its reference register for the port budgets
    # differ from this session's by a few tenths of a ps and more (local7_in_side[0]: -0.1 ps here, -0.25 ps at
    # sign-off on top-n4).
    repair_timing -setup -setup_margin 3

    # LINK OUTPUTS AT THE ABUTMENT
    # The abutting segment takes every east and west output 300 ps after the mean. Setup repair stops at the
    # local pins' misses before it reaches them, so on each output still later than 290 ps every cell of its
    # latest path takes the next size of its own cell, the tiles and cells kept from repair left out, in up to
    # three passes.
    set clock_mean [mean [dict values [register_latencies func_ss clk]]]
    for {set pass 0} {$pass < 3} {incr pass} {
        set sized 0
        foreach port [get_ports -filter "direction == output" {east_* west_*}] {
            with_output_to_variable text { report_arrival -scene func_ss -digits 3 $port }
            if {![regexp {\(clk \^\) r [-0-9.]+:(-?[0-9.]+) f [-0-9.]+:(-?[0-9.]+)} $text -> rise fall]} continue
            if {max($rise, $fall) - $clock_mean <= 290.0} continue
            foreach end [find_timing_paths -to $port -path_delay max -scenes func_ss] {
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
                    set inst [$block findInst [get_full_name [$pin instance]]]
                    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
                    set next [next_size [$inst getMaster]]
                    if {$next eq ""} continue
                    lappend round_lines [format "%s %s -> %s for %s" [$inst getName] [[$inst getMaster] getName] \
                        [$next getName] [get_name $port]]
                    $inst swapMaster $next
                    incr sized
                }
            }
        }
        if {!$sized} break
    }

    # LINK OUTPUTS DURING HOLD REPAIR
    # Hold repair also pads link outputs that already meet hold. On top-n3's layout it put 347 buffers on west
    # outputs with 60 ps of hold at FF, and the clock-to-pin rose to 318.7 ps against 298.2 ps without them. The
    # nets from the launching cell to each link output that meets hold in every scene are held for the repair.
    set held {}
    foreach port [get_ports -filter "direction == output" {east_* west_*}] {
        if {![meets_hold [find_timing_paths -to $port -path_delay min -scenes $scenes]]} continue
        set net [[$block findBTerm [get_name $port]] getNet]
        while {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "nets held from hold repair on link outputs: [llength $held]"

    # TILE INPUTS
    # The inputs that go straight into a tile pin take their pads from the routing stage's ladder, here to 4 ps of
    # hold with a setup floor of 6 ps, because sign-off read these pins up to 7 ps below this session on setup
    # (top-n9) and 3 ps below on hold (local4_in_data[77], top-n10). Hold repair does not
    # weigh setup on them: it padded local7_in_side[0] with a BUFx4 RVT of 32.8 ps at SS (top-n4), and
    # local7_in_data[123] with two BUFx2 RVT where one would do, which left it 21.8 ps of hold and -1.0 ps of setup
    # here (the prune trial on top-n9). Every net from such a port to its tile pin is then held from hold repair.
    foreach net $straight_held { $net setDoNotTouch 0 }
    foreach inst $pads_held { $inst setDoNotTouch 0 }

    # The pads before a tile pin that keeps less than 8 ps of setup come out, and the ladder pads the pin again. The
    # pads placed on global routes left such pins 17 to 21 ps of hold once routed, and repair had sized some of them
    # to BUFx4 RVT, 37.9 ps at SS for 15.8 ps at FF (local0_in_data[9], top-n11).
    set cleared 0
    foreach chain [hold_chains $block] {
        if {![feeds_tile $chain]} continue
        set head [get_pins [get_full_name [get_cells [[lindex $chain 0] getName]]]/A]
        if {[get_property $head slack_max] >= 8.0} continue
        remove_buffers [get_cells [lmap inst $chain { $inst getName }]]
        incr cleared
    }
    set cleared_line "tile input pins short of setup whose pads came out: $cleared"
    puts $cleared_line
    lappend round_lines $cleared_line
    lassign [pad_tile_pins [tile_input_pins $straight] 4.0 6.0] padded pads short
    set local_line "tile input pins short of hold: $padded padded with $pads pads, $short still missing hold"
    puts $local_line
    lappend round_lines $local_line
    set local_held 0
    foreach net [straight_nets $straight] {
        if {[$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
        incr local_held
    }
    puts "nets held from hold repair on tile inputs: $local_held"
    repair_timing -hold -hold_margin 0
    foreach net $held { $net setDoNotTouch 0 }
}
lassign [route_changes $old $reports/eco.drc.rpt] routed violations
if {!$routed} {
    # NOTHING TO MEND
    # The routed database is passed on unchanged, byte for byte.
    pass_on $::env(STAGE_INPUT) $output {odb def spef}
    write_lines $reports/$summary [concat [list "no cell changed, the routed database is passed on as it is"] \
        $round_lines [list "router violations $router_violations"] $before]
    return
}

# Both files are written before the extraction below, which drops the router's patches from the design.
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# TIMING AFTER
# A prune round that leaves more negative slack than it found, over all scenes, or router violations where there
# were none, is dropped, and the routed database is passed on unchanged. The repair round is judged on the worst
# slack of each scene and check, as sign-off judges, and on the total only where no worst slack moved. Judged on
# the total, top-n3 dropped a repair round that took FF hold from -8.5 to -3.0 ps at the same setup WNS, and the
# link output sizes with it.
# Extraction refuses a layout with router faults, and such a round is dropped too.
set after [list "no extraction: $violations router violations"]
set kept 0
if {$violations <= $router_violations && \
    ![catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    write_spef $output.spef
    read_constraints
    set after [slack_report]
    set total_kept [expr {[negative_slack $after] >= [negative_slack $before]}]
    if {$step eq "repair"} {
        lassign [worst_change $before $after] worse better
        set kept [expr {!$worse && ($better || $total_kept)}]
    } else {
        set kept $total_kept
    }
}
if {!$kept} {
    pass_on $::env(STAGE_INPUT) $output {odb def spef}
    set violations $router_violations
}
set verdict [expr {$kept ? "kept" : "dropped, because it left worse slack or router violations than it found"}]
write_lines $reports/$summary [concat [list "the $step round was $verdict"] $round_lines \
    [list "nets routed again $routed" "router violations $violations" "before"] $before [list "after"] \
    $after]
