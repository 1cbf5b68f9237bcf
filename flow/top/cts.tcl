source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
source $::env(FLOW_LEVEL)/tile_balance.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The trunks run on M5 and above, at well under the platform's estimate per micron.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own at its pin, the local ports in the rows of the north margin and
# the ring ports in those of the east and west margins, which are opened for them and for the hold pads to come.
# The local inputs have 20 ps of the 480 ps budget for the wire to the tile pin, so they take a strong SLVT buffer,
# and hold pads go after it on the port's own net. The ring ports of the end tiles and the clock ports take the same
# buffer: a BUFx4 RVT cost the ring inputs 43 ps at SS, and 20 ps more than the SLVT one ahead of the clock mux.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, 1.0), $width - 1.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, 0.5), $height - 0.5)}]
    set name [$bterm getName]
    set cell BUFx4_ASAP7_75t_R
    if {([string match local* $name] && [$bterm getIoType] eq "INPUT") || [string match *_ring_* $name] \
        || $name in {clk scan_clk pclk}} {
        set cell BUFx6f_ASAP7_75t_SL
    }

    # The express inputs that go straight into an end tile have 40 ps of the tile's budget for buffer and wire
    # (35 ps on the side inputs). A BUFx4 RVT took 51.5 ps on west_express0_in_side[0] at SS (release 1.1) and
    # 47.5 ps on west_express0_in_valid (top-n2), the SLVT one about 34 ps, and a BUFx6f SLVT would leave them
    # 1 ps of FF hold.
    if {[string match west_express0_in_* $name] || [string match east_express7_in_* $name]} {
        set cell BUFx4_ASAP7_75t_SL
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    incr buffered
}
puts "ports given a buffer: $buffered"
detailed_placement

# Repair would otherwise take out the buffers of inputs that drive only a few registers, such as rst_n and presetn,
# and size the ring outputs' buffers down to the small port load (BUFx2 RVT on 222 of them in top-s1). The other
# output ports' buffers stay free, because the ECO stage swaps the late link outputs' buffers for stronger ones.
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output" *_ring_*]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        if {[string match port_buffer* [get_full_name [$pin instance]]]} { set_dont_touch [$pin instance] }
    }
}

# ROOTS
# Each tree starts at its clock_mux at the south edge. The mux cells stay as the RTL places them.
set_dont_touch [get_cells {u_clk_mux.* u_pclk_mux.*}]

# CLK TRUNK
# clk runs from its mux along a balanced trunk in the middle of the strip to one tap under each tile's clock pin.
# Each tap then drives the tile pin and the top's registers and clock gates of its slice of the strip, those
# nearest to it. The trunk cells and nets are kept from repair, and its nets get double width. Double spacing as
# well left no M6 track free between the M6 pads of the strip's rail via stacks (0.216 um apart), so the trunk
# stepped between M6 and M7 at every strap and read 2.1 kOhm on a 112 um hop.
source $::env(FLOW_LEVEL)/trunk.tcl
set root_net [[[$block findInst u_clk_mux.u_select] findITerm Y] getNet]
set sinks [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set tile_positions [tile_pin_positions clk]
set mux_box [[$block findInst u_clk_mux.u_select] getBBox]
set trunk_y 13.5
set taps [build_trunk clock_trunk BUFx24_ASAP7_75t_SL $root_net [expr {[$mux_box xMin] / double($dbu)}] \
    $tile_positions $trunk_y 120.0]
set slice_sinks {}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set slice [nearest $tile_positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    $iterm disconnect
    $iterm connect [lindex $taps $slice]
    dict incr slice_sinks $slice
}
global_connect
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *1}
set trunk_nets [list [$root_net getName]]
foreach inst $::trunk_insts(clock_trunk) {
    set net [[$inst findITerm Y] getNet]
    if {[lsearch -exact $taps $net] < 0} { lappend trunk_nets [$net getName] }
}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net $net }
set_dont_touch [get_cells [lmap inst $::trunk_insts(clock_trunk) { $inst getName }]]
set_dont_touch [get_nets $trunk_nets]
puts "clk trunk: $::trunk_cells(clock_trunk) cells, sinks by slice [lsort -integer -stride 2 -index 0 $slice_sinks]"


# TREES
# The builder grows a tree below each tap and on the pclk mux's output. A tile's insertion delay comes from
# max_clock_tree_path in its timing model, which the builder adds at the tile's clock pin, so the registers of
# every slice are brought to the same depth below their tap, and the builder counts the time behind each clock gate.
# A gate's own net is not named: behind a named gate the builder grows a tree that it does not balance against the
# rest, and those registers came 100 ps after the others.
set clock_nets [concat [lmap net $taps { $net getName }] \
    [[[[$block findInst u_pclk_mux.u_select] findITerm Y] getNet] getName]]

# A gate of the same pins with the strongest output drives the registers without a tree.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $strong_gate }
}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set max_skew 20
set max_slew 55
if {[info exists ::env(CLOCK_TRUNK_HOOK)]} {
    source $::env(CLOCK_TRUNK_HOOK)
} else {
    clock_tree_synthesis -buf_list $clock_buffers -clk_nets $clock_nets
}
report_cts -out_file $reports/cts.tree.txt
estimate_parasitics -placement
read_constraints
set tile_views [dict create ss $::env(TILE_SS_LIB) ff $::env(TILE_FF_LIB)]

# SCAN_CLK INTO THE PCLK TREE
# In shift mode both muxes pass scan_clk, and the short pclk tree must land with the clk registers that it
# exchanges configuration with, because those paths are then timed as one clock. Buffers go on the scan_clk side of
# the pclk mux until the two means meet, judged on the mean of SS and FF. The partners are the configuration
# synchronizer's clk registers, which sit about 30 ps behind the clk tree's mean in shift mode, and the buffers are
# SLVT like the clk tree's: an RVT chain balanced on the mean of the corners left the pclk registers 92 ps ahead
# of clk_config at FF and missed hold at sign-off by 11.4 ps (top-n3).
set pclk_registers [dict keys [register_latencies func_ss pclk]]
set partners {}
foreach register [dict keys [register_latencies func_ss clk]] {
    if {[string match u_config_sync.* $register]} { lappend partners $register }
}
if {![llength $partners]} { error "no clk register of the configuration synchronizer found" }
proc tree_offset {registers partners} {
    set offsets {}
    foreach scene {shift_ss shift_ff} {
        set pclk_side {}
        set clk_side {}
        dict for {register latency} [register_latencies $scene scan_clk] {
            if {$register in $registers} {
                lappend pclk_side $latency
            } elseif {$register in $partners} {
                lappend clk_side $latency
            }
        }
        lappend offsets [expr {[mean $pclk_side] - [mean $clk_side]}]
    }
    mean $offsets
}
# The mux is released for the insertions and kept again after.
set_mode shift
unset_dont_touch [get_cells u_pclk_mux.u_select]
set pclk_pin [get_pins u_pclk_mux.u_select/B1]
set mux_location [list [expr {[$mux_box xMin] / double($dbu)}] 1.0]
set before [tree_offset $pclk_registers $partners]
set offset $before
set delays 0
while {$delays < 64 && $offset < -4.0} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pclk_pin -location $mux_location \
        -buffer_name scan_clk_delay -net_name scan_clk_delay]
    set_dont_touch $buffer
    set next [tree_offset $pclk_registers $partners]
    if {abs($next) > abs($offset)} {
        remove_buffers [get_cells [get_full_name $buffer]]
        break
    }
    set offset $next
    incr delays
}
set_dont_touch [get_cells u_pclk_mux.u_select]
set_mode func
set pclk_balance [format "pclk tree in shift mode against the configuration synchronizer's clk registers %+.1f ps, %d buffers put on its scan_clk side, then %+.1f ps" \
    $before $delays $offset]
puts $pclk_balance

# SLICE BALANCE
# The builder grows the tree below each tap alone. In top-t13 the trees of three taps came out a level shallower,
# with their registers at 495 to 500 ps at SS against 545 to 553 ps below the other five. The edge slices' port
# registers, from whose mean every port budget counts, then lay 26 ps after the mean of all registers, to which the
# tiles are balanced, and every local input missed setup at sign-off. A tree whose registers lie more than 8 ps ahead
# of the latest tree's, on the mean of SS and FF, gets buffers between its tap and its own loads. The tile pin stays
# on the tap and is balanced below.
proc tap_of {iterm taps} {
    set net [$iterm getNet]
    for {set level 0} {$level < 24 && $net ne "NULL"} {incr level} {
        if {[$net getName] in $taps} { return [$net getName] }
        set input ""
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            foreach name {A CLK} {
                set found [[$pin getInst] findITerm $name]
                if {$found ne "NULL"} { set input $found; break }
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc tree_means {taps} {
    set block [ord::get_db_block]
    set members {}
    foreach register [dict keys [register_latencies func_ss clk]] {
        set inst [$block findInst $register]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $register]] }
        if {$inst eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set tap [tap_of $clock_pin $taps]
        if {$tap ne ""} { dict lappend members $tap $register }
    }
    set means {}
    foreach scene {func_ss func_ff} {
        set latencies [register_latencies $scene clk]
        dict for {tap registers} $members {
            dict lappend means $tap [mean [lmap register $registers { dict get $latencies $register }]]
        }
    }
    dict map {tap values} $means { mean $values }
}

set tap_names [lmap net $taps { $net getName }]
set tree_lines {}
set tree_delays {}
set means [tree_means $tap_names]
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach net $taps {
    set name [$net getName]
    if {![dict exists $means $name]} continue
    set before [expr {[dict get $means $name] - $latest}]
    set offset $before
    set count 0
    set driver [lindex [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
    set location [lmap value [$driver getLocation] { expr {$value / double($dbu)} }]
    while {$count < 6 && $offset < -8.0} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] || [[[$pin getInst] getMaster] isBlock]} continue
            lappend loads [get_pins [get_full_name [get_cells [[$pin getInst] getName]]]/[[$pin getMTerm] getName]]
        }
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location $location \
            -buffer_name ${name}_tree_delay -net_name ${name}_tree_delay]
        set next [expr {[dict get [tree_means $tap_names] $name] - $latest}]
        if {abs($next) > abs($offset)} {
            remove_buffers [get_cells [get_full_name $buffer]]
            break
        }
        lappend tree_delays $buffer
        set offset $next
        incr count
    }
    lappend tree_lines [format "tree of %s against the latest %+.1f ps, %d buffers put below its tap, then %+.1f ps" \
        $name $before $count $offset]
}
if {[llength $tree_delays]} { set_dont_touch $tree_delays }
puts [join $tree_lines \n]

# TILE BALANCE
# The budgets count a tile's registers midway between its shortest and longest clock tree path, while the builder
# brings its pin in at the longest, so an early tile gets buffers at its pin, until it is no longer early.
set balance [concat $tree_lines [balance_tiles $tile_views 0.0]]
lappend balance $pclk_balance
puts [join $balance \n]

# NETS UNDER CASE ANALYSIS
# scan_en is timed in shift mode only, where it reaches every scan flop and clock gate through its buffer tree.
# scan_mode is held in both modes, so the timer gives the nets behind it no slew and the repairs pass them by,
# while sign-off measures them all the same. They are repaired once with the case on scan_mode lifted.
set_mode shift
repair_design
set_mode func
unset_case_analysis [get_ports scan_mode]
repair_design

# TIMING REPAIR
# Port delays now count from the mean clock arrival at the port registers. Hold waits for global routes, where the
# clock wires are routed as they will stay.
estimate_parasitics -placement
read_constraints
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_constraints
set clock_lines [concat [clock_report $tile_views] $balance [list [buffer_tree scan_en]]]
set slack_lines [slack_report]
foreach {name lines} [list clock $clock_lines slack $slack_lines] {
    set file [open $reports/cts.$name.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
report_design_area

write_db $::env(STAGE_OUTPUT)
