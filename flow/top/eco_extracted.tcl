source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
source $::env(FLOW_COMMON)/hold_prune.tcl
source $::env(FLOW_LEVEL)/input_pads.tcl
source $::env(FLOW_LEVEL)/eco_route.tcl
source $::env(FLOW_LEVEL)/taps.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
set output [file rootname $::env(STAGE_OUTPUT)]

set summary_in eco.summary.txt
if {[info exists ::env(ECO_SUMMARY_IN)]} { set summary_in $::env(ECO_SUMMARY_IN) }
set summary_out eco.extracted.summary.txt
if {[info exists ::env(ECO_SUMMARY)]} { set summary_out $::env(ECO_SUMMARY) }
set file [open $reports/$summary_in]
if {![regexp {router violations ([0-9]+)} [read $file] -> router_violations]} { error "no router violation count" }
close $file

# PARASITICS
# This round reads OpenROAD's extraction of the repaired layout, with the platform's via resistances, as sign-off
# extracts it. The router's own extraction gives the long clock wires less delay: the local inputs of tiles 0 and 1,
# which the repair round left at -0.3 ps of setup, came to -4.3 ps at sign-off (top-n13).
read_spef $::env(SPEF)
read_constraints
set before [slack_report]
set old [cell_states]
remove_fillers
global_route -start_incremental

# TILE INPUTS
# A tile pin short of 2 ps of setup gets faster pads as long as it keeps 4 ps of hold in every scene. The margin
# covers the reference register for the port budgets, which a session of several corners picks apart from
# sign-off's (0.3 ps on local1_in_data[9]).
lassign [trim_tile_pins [tile_input_pins [straight_inputs]] 2.0 4.0] gained swaps short
set round_lines [list "tile input pins short of setup given faster pads: $gained, $short still short of zero" \
    {*}$swaps]

# TILE INPUTS SHORT OF HOLD
# The same ladder as in the routing stage pads a tile pin short of 2 ps of hold, with a setup floor of 2 ps.
lassign [pad_tile_pins [tile_input_pins [straight_inputs]] 2.0 2.0] padded pads still
lappend round_lines "tile input pins short of hold: $padded padded with $pads pads, $still still short of zero"

set hold_scenes {func_ss func_ff shift_ss shift_ff}

# HOLD CHAINS ON REGISTER PATHS SHORT OF SETUP
# Chains that the earlier rounds' hold repair left stay where the final clocks no longer need them:
# west_express1_in_data[112] reached the express stage over tile 0 through seven hold buffers with 65 ps of hold at
# FF and missed setup by 1.9 ps here and 4.2 ps at sign-off, and the reset release into west_wait_heard kept two
# after its AND gate with as much hold (top-t18). Each chain on the worst path into a register still short of 5 ps of
# setup at SS is pruned down to 10 ps of hold in every scene, unless it feeds a tile pin, whose pads the ladders
# above choose. The merged nets are routed with the round's other changes.
set block [ord::get_db_block]
set short_buffers {}
foreach path [find_timing_paths -path_delay max -scenes func_ss -slack_max 5.0 -group_path_count 5000 \
    -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || [[[$block findInst [get_full_name [$end instance]]] getMaster] isBlock]} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [is_hold_buffer $inst]} { dict set short_buffers [$inst getName] 1 }
    }
}
set pruned {}
foreach chain [hold_chains $block] {
    if {![llength [lmap inst $chain { if {[dict exists $short_buffers [$inst getName]]} { set inst } else continue }]]} {
        continue
    }
    if {[feeds_tile $chain]} continue
    lappend pruned {*}[prune_chain $chain $hold_scenes 10.0]
}
lappend round_lines [format "hold buffers on register paths short of 5 ps of setup: %d, %d taken out" \
    [dict size $short_buffers] [llength $pruned]]

# TILE INPUTS STILL SHORT OF HOLD
# Even the ladder's fastest pad can cost a pin more setup than it has over the floor: east_express7_in_valid kept
# -0.8 ps of hold at shift FF here and -0.11 ps in flat timing (top-n16). Such a pin gets the cells before it, its
# pads and then its port buffer, at a slower threshold voltage, the nearest first, one step at a time while its hold
# gains and its setup at SS keeps the 2 ps floor, or what it had if less. The cells keep their footprint and pins,
# so their wires stay as routed.
proc slower_vt {master} {
    if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} { return "" }
    set slower [[ord::get_db] findMaster $stem[dict get {SL L L R} $vt]]
    expr {$slower eq "NULL" ? "" : $slower}
}
proc pin_drivers {pin} {
    set cells {}
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {$net ne "NULL" && [llength $cells] < 8} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}
set slowed {}
foreach pin [tile_input_pins [straight_inputs]] {
    set hold [pin_slack $pin min $hold_scenes]
    if {$hold eq "" || $hold >= 0.0} continue
    set setup [pin_slack $pin max func_ss]
    foreach cell [pin_drivers $pin] {
        set touch [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        while {$hold < 2.0} {
            set was [$cell getMaster]
            set next [slower_vt $was]
            if {$next eq ""} break
            $cell swapMaster $next
            set hold_after [pin_slack $pin min $hold_scenes]
            set setup_after [pin_slack $pin max func_ss]
            if {$hold_after <= $hold + 0.05 || $setup_after < min(2.0, $setup)} {
                $cell swapMaster $was
                break
            }
            dict set old [$cell getName] [lreplace [dict get $old [$cell getName]] 0 0 [$next getName]]
            lappend slowed [format "%s %s -> %s for %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" [$cell getName] \
                [$was getName] [$next getName] [get_full_name $pin] $hold $hold_after $setup $setup_after]
            set hold $hold_after
            set setup $setup_after
        }
        $cell setDoNotTouch $touch
        if {$hold >= 2.0} break
    }
}
lappend round_lines "cells before tile input pins still short of hold made slower: [llength $slowed]" {*}$slowed

# LOCAL OUTPUTS
# A local output's window is narrow: its setup comes from the tile's queue entries on the ordinary tree, its hold
# from the read pointer copies on the early branch, and a hold pad at the top delays both. Repair left BUFx2 RVT pads
# and BUFx2 LVT port buffers there, 60 ps at SS and 26 ps at FF on local3_out_data[82], which missed setup by
# 19.1 ps with 5.4 ps of hold in flat timing (tile-t11, top-t26). An SLVT buffer gives the same delay at FF for
# about a sixth less at SS. So every buffer between the tile pin and a local output short of 4 ps of setup or hold
# takes the size and threshold voltage that leave the port the most of the lesser of its setup at SS and its hold in
# every scene, the port's own cell first, one cell at a time. The margin covers flat timing, which read these ports
# up to 1.3 ps below this round (top-t27). The cells keep their pins, and the round places and routes the resized
# ones again.
set block [ord::get_db_block]
set output_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f} {
    foreach vt {SL L R} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        if {$master ne "NULL"} { lappend output_cells $master }
    }
}
set output_margin 4.0
proc output_window {port} {
    set setup [pin_slack $port max func_ss]
    set hold [pin_slack $port min $::hold_scenes]
    if {$setup eq "" || $hold eq ""} { return "" }
    expr {min($setup, $hold)}
}
proc output_chain {port} {
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm [get_name $port]] getNet]
    while {$net ne "NULL" && [llength $chain] < 6} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}
# Sizes the chain of one port and returns a line of what changed, or nothing.
proc size_output {port} {
    set window [output_window $port]
    if {$window eq "" || $window >= $::output_margin} return
    set before $window
    set changes {}
    foreach cell [output_chain $port] {
        if {[$cell isDoNotTouch]} continue
        set was [$cell getMaster]
        set best $was
        foreach master $::output_cells {
            if {$master eq $was} continue
            $cell swapMaster $master
            set after [output_window $port]
            if {$after ne "" && $after > $window + 0.05} {
                set best $master
                set window $after
            }
        }
        $cell swapMaster $best
        if {$best ne $was} { lappend changes "[$cell getName] [$was getName] -> [$best getName]" }
    }
    if {[llength $changes]} {
        format "%s: %s; lesser of setup and hold %.1f -> %.1f ps" [get_name $port] [join $changes ", "] $before $window
    }
}
proc local_outputs {index} {
    get_ports -filter "direction == output" local${index}_*
}
set sized {}
foreach port [local_outputs *] {
    set line [size_output $port]
    if {$line ne ""} { lappend sized $line }
}
lappend round_lines "local outputs short of $output_margin ps of setup or hold whose buffers were sized: [llength $sized]" \
    {*}$sized

# TILE CLOCKS FOR LATE LOCAL OUTPUTS
# The trunk balance evens the taps out on the router's extraction, on the larger of a tile's gaps at SS and FF, and
# a slower tap adds about three times as much at SS. On this one u_tile2's tap became RVT and the tile came 15.7 ps
# after the top's mean at SS, against +5.4 to +10.3 ps for the others, and local2_out_data[32] missed setup by
# 13.6 ps after its buffers were sized (top-t27). A tile with a local output still short of the margin above takes
# its tap at the next faster threshold voltage, step by step, and its local outputs are sized again each time. A
# step is kept if the lesser of setup and hold over those outputs gains, the paths into the tile keep their setup
# and those from it to registers and link outputs their hold in every scene (2 ps, or what they had if less), and no
# setup at SS falls below the worst before; otherwise the tap and the cells go back. The tap keeps its footprint and
# pins, so its wires stay as routed.
proc tile_outputs_window {index} {
    set worst ""
    foreach port [local_outputs $index] {
        set window [output_window $port]
        if {$window ne "" && ($worst eq "" || $window < $worst)} { set worst $window }
    }
    return $worst
}
proc tile_checks {tile} {
    set pins [get_pins -filter "direction == input" $tile/*]
    set ends [concat [all_registers -data_pins] [get_ports -filter "direction == output" {east_* west_*}]]
    set hold ""
    foreach path [find_timing_paths -from [get_cells $tile] -to $ends -path_delay min -scenes $::hold_scenes \
        -group_path_count 1] {
        set slack [get_property $path slack]
        if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
    list [pin_slack $pins max {func_ss shift_ss}] $hold
}
proc worst_setup {} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes func_ss -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set tap_lines {}
set taps_tried 0
foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fernie_tile" *] { get_full_name $cell }]] {
    regexp {([0-9]+)$} $tile -> index
    set tap [trunk_tap $tile]
    while 1 {
        set outputs [tile_outputs_window $index]
        if {$outputs eq "" || $outputs >= $output_margin} break
        set was [$tap getMaster]
        set faster [faster_vt $was]
        if {$faster eq ""} break
        incr taps_tried
        lassign [tile_checks $tile] setup_in hold_out
        set setup_all [worst_setup]
        set masters {}
        foreach port [local_outputs $index] {
            foreach cell [output_chain $port] { dict set masters [$cell getName] [$cell getMaster] }
        }
        $tap setDoNotTouch 0
        $tap swapMaster $faster
        read_constraints
        set resized {}
        foreach port [local_outputs $index] {
            set line [size_output $port]
            if {$line ne ""} { lappend resized $line }
        }
        set outputs_after [tile_outputs_window $index]
        lassign [tile_checks $tile] setup_in_after hold_out_after
        set kept [expr {$outputs_after > $outputs + 0.05
            && $setup_in_after >= min($setup_in, 2.0) && $hold_out_after >= min($hold_out, 2.0)
            && [worst_setup] >= min($setup_all, $outputs_after)}]
        if {!$kept} {
            $tap swapMaster $was
            dict for {name master} $masters { [$block findInst $name] swapMaster $master }
            read_constraints
            set resized {}
        }
        $tap setDoNotTouch 1
        if {$kept} { dict set old [$tap getName] [lreplace [dict get $old [$tap getName]] 0 0 [$faster getName]] }
        lappend tap_lines [format "%s tap %s %s -> %s %s: local outputs %.1f -> %.1f ps, setup in %.1f -> %.1f ps,\
            hold out %.1f -> %.1f ps, %d outputs sized again" $tile [$tap getName] [$was getName] [$faster getName] \
            [expr {$kept ? "kept" : "taken back"}] $outputs $outputs_after $setup_in $setup_in_after $hold_out \
            $hold_out_after [llength $resized]] {*}$resized
        if {!$kept} break
    }
}
lappend round_lines "tiles with a local output short of $output_margin ps whose tap was tried faster: $taps_tried" \
    {*}$tap_lines

# A faster tap also brings the top's registers of its slice earlier, so the register nearest the mean, from which
# the port budgets count, can change with it: after u_tile2 and u_tile3 took faster taps, local4_out_data[40], which
# the sizing above had passed by, read -21.9 ps of setup at the end (trial top-e7). So the constraints are read again
# after every tap tried, and every local output is sized once more on the budgets of the taps kept.
set sized_again {}
foreach port [local_outputs *] {
    set line [size_output $port]
    if {$line ne ""} { lappend sized_again $line }
}
lappend round_lines "local outputs sized again after the taps: [llength $sized_again]" {*}$sized_again

# LINK OUTPUTS AT THE ABUTMENT
# The abutting segment's input budget takes every east and west output 300 ps after the mean clk edge. Each buffer
# between the tile and an output later than 295 ps, the port buffer aside, takes the cell that brings the output
# earliest, of itself at a faster threshold voltage and four SLVT buffers, as long as the output keeps 10 ps of
# hold in every scene. The repair round sized the hold buffers there up instead: hold32759 became a BUFx5 RVT of
# 36.6 ps at SS before west_ring_out_side[3], 311.7 ps after the mean, whose hold at FF is 84 ps (top-n13). They
# cannot be taken out, because the router's buffer removal keeps a buffer between a block pin and a port buffer.
proc port_arrival {port} {
    with_output_to_variable text { report_arrival -scene func_ss -digits 3 $port }
    if {![regexp {\(clk \^\) r [-0-9.]+:(-?[0-9.]+) f [-0-9.]+:(-?[0-9.]+)} $text -> rise fall]} { return "" }
    expr {max($rise, $fall)}
}
set clock_mean [mean [dict values [register_latencies func_ss clk]]]
set link_cells [lmap name {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
    [ord::get_db] findMaster $name
}]
set swapped {}
foreach port [get_ports -filter "direction == output" {east_* west_*}] {
    set arrival [port_arrival $port]
    if {$arrival eq "" || $arrival - $clock_mean <= 295.0} continue
    set net [[$block findBTerm [get_name $port]] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        if {[$driver isDoNotTouch]} continue
        set was [$driver getMaster]
        set best $was
        set candidates $link_cells
        if {[faster_vt $was] ne ""} { lappend candidates [faster_vt $was] }
        foreach master $candidates {
            if {$master eq $was} continue
            $driver swapMaster $master
            set after [port_arrival $port]
            if {$after >= $arrival - 0.05 || [pin_slack $port min $hold_scenes] < 10.0} continue
            set best $master
            set arrival $after
        }
        $driver swapMaster $best
        if {$best ne $was} {
            lappend swapped [format "%s %s -> %s for %s, %.1f ps after the mean" [$driver getName] [$was getName] \
                [$best getName] [get_name $port] [expr {$arrival - $clock_mean}]]
        }
    }
}
lappend round_lines [format "buffers before link outputs later than 295 ps after the mean made faster: %d" \
    [llength $swapped]] {*}$swapped

# HOLD OFF THE TILE INPUTS AND LINK OUTPUTS
# The prune round takes hold buffers out down to 3 ps of hold on the router's own extraction, which gives the clk
# tree less delay than this one: u_config_sync.request_config[14] (pclk tree) into clk_config[14] (clk tree) came
# to -6.9 ps at shift FF on this extraction and +1.4 ps on the router's (top-t1), and no round padded it again.
# Whatever still misses hold here is padded to 2 ps. The nets from a port to a tile pin, which the ladders above
# pad, and those from the launching cell to each output port are held from it with their buffers: hold repair padded
# link outputs needlessly before (eco.tcl), it sized the buffer that the step above had made a BUFx6f SLVT before
# east_express7_out_data[93] down to a BUFx4 RVT, which left that output 302.1 ps after the mean (top-t18), and the
# local outputs, whose port buffers the step above chose, read about 10 ps below sign-off on hold here, because one
# reference register serves both corners in this session (trial top-e2: local4_out_data at -2.1 ps here, every hold
# end at +9.4 ps or more at sign-off).
#
# Only the ends that the repair may mend count: an output port or a tile pin keeps what the steps above gave it.
# With six local outputs alone short of hold, the repair found nothing it could mend there and padded 565 buffers
# onto paths with 30 ps of hold or more instead, the express stages' inputs and the tiles' scan inputs among them,
# and east_express6_in_data[43] fell to -0.7 ps of setup (trial top-t20).
set hold_ends {}
foreach path [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max 2.0 -group_path_count 10000 \
    -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || [[[$block findInst [get_full_name [$end instance]]] getMaster] isBlock]} continue
    dict set hold_ends [get_full_name $end] 1
}
set hold_held {}
set hold_held_cells {}
if {[dict size $hold_ends]} {
    foreach net [straight_nets [straight_inputs]] {
        if {[$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend hold_held $net
    }
    foreach port [get_ports -filter "direction == output" {east_* west_* local*}] {
        set net [[$block findBTerm [get_name $port]] getNet]
        while {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend hold_held $net
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
            if {![$driver isDoNotTouch]} {
                $driver setDoNotTouch 1
                lappend hold_held_cells $driver
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin 2
    foreach net $hold_held { $net setDoNotTouch 0 }
    foreach cell $hold_held_cells { $cell setDoNotTouch 0 }
    lappend round_lines [format "register ends short of 2 ps of hold: %d, nets held %d, cells added by hold repair %d" \
        [dict size $hold_ends] [llength $hold_held] [expr {[llength [$block getInsts]] - $cells_before}]]
} else {
    lappend round_lines "register ends short of 2 ps of hold: 0, no hold repair"
}

# SLEW
# Eight passes here: the inverted scan_mode net _09474_, 330 um across the strip, reached an INVx13 RVT in the fourth
# pass and kept 321.1 ps at its far loads at sign-off (top-t21).
set slew_changes [repair_slew 8]
lappend round_lines [format "drivers of nets within 10%% of the slew limit at SS with scan_mode free: %d changed" \
    [llength $slew_changes]] {*}$slew_changes

# ROUTE THE CHANGES
# A round that leaves more router violations than the repair round is dropped, and so is one with nothing to route;
# the input is then passed on unchanged.
lassign [route_changes $old $reports/eco.drc.rpt] routed violations
if {$routed && $violations <= $router_violations} {
    write_db $::env(STAGE_OUTPUT)
    write_def $output.def
    set verdict "kept"
} else {
    pass_on $::env(STAGE_INPUT) $output {odb def}
    set verdict "dropped, with $routed nets to route and $violations router violations"
    set violations $router_violations
}
write_lines $reports/$summary_out [concat [list "the extracted round was $verdict"] $round_lines \
    [list "nets routed again $routed" "router violations $violations" \
    "before, on the extraction of the round's input"] $before]
