source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
source $::env(FLOW_COMMON)/hold_prune.tcl
source $::env(FLOW_LEVEL)/input_pads.tcl
source $::env(FLOW_LEVEL)/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
set output [file rootname $::env(STAGE_OUTPUT)]

set file [open $reports/eco.summary.txt]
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

# LOCAL OUTPUTS
# A local output short of 2 ps of setup gets a stronger port buffer as long as it keeps 4 ps of hold in every scene.
# Repair left many of them BUFx2 and BUFx4 RVT, 45.3 ps at SS into the port's 4 fF on local4_out_data[58], which
# had 17 ps of hold at FF (top-n13). One short of 2 ps of hold gets the fastest slower port buffer that brings it
# there, as long as it keeps 2 ps of setup: local6_out_data[56] kept -2.2 ps of hold at FF behind a BUFx2 SLVT with
# 18.5 ps of setup (top-n14).
set block [ord::get_db_block]
set hold_scenes {func_ss func_ff shift_ss shift_ff}
set stronger [lmap name {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} { [ord::get_db] findMaster $name }]
set slower [lmap name {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} { [ord::get_db] findMaster $name }]
set sized {}
foreach port [get_ports -filter "direction == output" local*] {
    set setup [pin_slack $port max func_ss]
    set hold [pin_slack $port min $hold_scenes]
    if {$setup eq "" || $hold eq "" || ($setup >= 2.0 && $hold >= 2.0)} continue
    set driver ""
    foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set was [$driver getMaster]
    set best $was
    if {$setup < 2.0} {
        foreach master $stronger {
            if {$master eq $was} continue
            $driver swapMaster $master
            set after [pin_slack $port max func_ss]
            if {$after <= $setup + 0.05 || [pin_slack $port min $hold_scenes] < 4.0} continue
            set best $master
            set setup $after
            if {$setup >= 2.0} break
        }
    } else {
        foreach master $slower {
            if {$master eq $was} continue
            $driver swapMaster $master
            set after [pin_slack $port min $hold_scenes]
            if {$after <= $hold + 0.05 || [pin_slack $port max func_ss] < 2.0} continue
            set best $master
            set hold $after
            if {$hold >= 2.0} break
        }
    }
    $driver swapMaster $best
    if {$best ne $was} {
        lappend sized [format "%s %s -> %s for %s" [$driver getName] [$was getName] [$best getName] [get_name $port]]
    }
}
lappend round_lines "local outputs short of setup or hold given another port buffer: [llength $sized]" {*}$sized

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

# SLEW
set slew_changes [repair_slew]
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
write_lines $reports/eco.extracted.summary.txt [concat [list "the extracted round was $verdict"] $round_lines \
    [list "nets routed again $routed" "router violations $violations" \
    "before, on the extraction of the repaired layout"] $before]
