# EARLY BRANCH OF THE LOCAL PORT
# The local port's boundary registers (local_boundary.tcl) are clocked from a short branch of their own, so that
# they capture the local pins earlier than the tree's registers and the pins gain hold. Their clock pins leave clk
# before the tree is built, so that the builder neither balances nor waits for them. After the tree, one buffer at
# the clk pin drives the tree's first buffers and a cluster of root buffers, each of which drives one wire to a
# slot clock gate or to the leaves of the ungated flags and ready copies. A gate drives its 18 payloads without
# leaves. The flags' leaves are sized, and delay stages added ahead of them, until the flags lead by about what is
# asked. Every branch cell is named clock_branch*, by which the clock report tells their registers apart.

set branch_root_cell BUFx12f_ASAP7_75t_SL
set branch_stage_cell BUFx12f_ASAP7_75t_SL
set branch_leaf_cell BUFx12f_ASAP7_75t_SL
set branch_flag_leaf_cells {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set branch_gate_cell ICGx8DC_ASAP7_75t_L
set branch_input_cell BUFx24_ASAP7_75t_SL
set branch_row_roots 9
set branch_root_pitch 2.2
set branch_cluster 24
set branch_span 30.0
set branch_spacing 2
set branch_most_stages 8

# Lead of the ungated registers on the ordinary mean at SS, in ps, and how far the chain may leave it.
set branch_lead 65.0
set branch_lead_tolerance 5.0

proc branch_cell {master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index [incr ::branch_cells]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $block $cell clock_branch_$index]
    set net [odb::dbNet_create $block clock_branch_net_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::branch_insts $inst
    return $net
}

proc centre {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# SINKS OFF THE CLOCK
# Run before the tree: the ungated boundary registers and the slot gates leave the clock net.
proc detach_branch_sinks {boundary clock_net} {
    set count 0
    foreach inst [concat [dict get $boundary registers] [dict get $boundary gates]] {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $clock_net} {
            error "branch sink [plain_name $inst] is clocked from [[$iterm getNet] getName],\
                not from [$clock_net getName]"
        }
        $iterm disconnect
        incr count
    }
    puts "branch sinks taken off [$clock_net getName]: $count"
}

# Mean lead at SS of registers on the ordinary mean.
proc branch_lead_of {insts ordinary_mean} {
    set leads {}
    foreach inst $insts {
        set latency [register_latency [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clk ss]
        if {$latency eq ""} { error "branch register [plain_name $inst] has no clock arrival" }
        lappend leads [expr {$ordinary_mean - $latency}]
    }
    expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}
}

proc ordinary_mean {boundary corner} {
    set apart {}
    foreach inst [concat [dict get $boundary registers] [dict get $boundary gated]] { dict set apart [$inst getName] 1 }
    set latencies {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [dict exists $apart [$inst getName]] || [is_clock_gate [$inst getMaster]]} continue
        set latency [register_latency $pin clk $corner]
        if {$latency ne ""} { lappend latencies $latency }
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Moves clock sinks (instance pins) from a net to leaf buffers, each for a run of sinks from west to east of at most
# branch_cluster pins within branch_span microns, at the run's centre; returns the leaf buffers' nets.
proc leaf_buffers {net sinks} {
    set placed {}
    foreach iterm $sinks { lappend placed [list $iterm {*}[centre [list [$iterm getInst]]]] }
    set runs {}
    set run {}
    foreach sink [lsort -real -index 1 $placed] {
        if {[llength $run] && ([llength $run] >= $::branch_cluster \
            || [lindex $sink 1] - [lindex $run 0 1] > $::branch_span)} {
            lappend runs $run
            set run {}
        }
        lappend run $sink
    }
    if {[llength $run]} { lappend runs $run }
    set leaves {}
    foreach run $runs {
        lassign [centre [lmap sink $run { [lindex $sink 0] getInst }]] x y
        set leaf [branch_cell $::branch_leaf_cell $x $y $net]
        foreach sink $run {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend leaves $leaf
    }
    return $leaves
}

# BRANCH
# Run after the tree, from the clock pin's net.
proc build_branch {boundary clock_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::branch_cells 0
    set ::branch_insts {}
    set gates [dict get $boundary gates]
    set flags [dict get $boundary registers]

    # ROOTS
    # Each slot gate and the flags take a root buffer of their own beside the clk pin and a wire of their own
    # north, about 80 um long and 2 kOhm once routed. The router draws no rule wider than the layer's least width
    # here, so a wider wire cannot cut that. One wire shared by both gates and the flags carried all
    # their pin loads, and the payloads then led by only 8.6 ps at FF after routing.
    set pin [$block findBTerm [$clock_net getName]]
    if {$pin eq "NULL"} { error "[$clock_net getName] is not a port's net" }
    set box [$pin getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set root_y [expr {[$box yMax] / double($dbu) + 0.3}]
    create_ndr -name clock_branch -spacing [list M2:M6 *$::branch_spacing]

    # CLOCK INPUT BUFFER
    # The roots and the tree's first buffers hang on one buffer at the pin. On the pin itself their 75 fF gave the
    # port's driving cell 61 ps at SS, which every register and every port path's derates paid.
    set master [[ord::get_db] findMaster $::branch_input_cell]
    set input_buffer [odb::dbInst_create $block $master clock_input_buffer]
    set tree_net [odb::dbNet_create $block clock_input_buffered]
    $tree_net setSigType CLOCK
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $tree_net
    }
    [$input_buffer findITerm A] connect $clock_net
    [$input_buffer findITerm Y] connect $tree_net
    $input_buffer setLocation [expr {round($root_x * $dbu) - [$master getWidth] / 2}] [expr {round($root_y * $dbu)}]
    $input_buffer setPlacementStatus PLACED

    # ROOT CLUSTER
    # The roots stand in rows of branch_row_roots just north of the input buffer, so that its net stays short.
    set nets [list $tree_net]
    for {set root 0} {$root <= [llength $gates]} {incr root} {
        set column [expr {$root % $::branch_row_roots}]
        set row [expr {$root / $::branch_row_roots + 1}]
        set x [expr {$root_x + $::branch_root_pitch * ($column - ($::branch_row_roots - 1) / 2.0)}]
        set wire [branch_cell $::branch_root_cell $x [expr {$root_y + 0.27 * $row}] $tree_net]
        assign_ndr -ndr clock_branch -net [$wire getName]
        lappend nets $wire
    }
    set wires [lrange $nets 1 end]
    set trunk [lindex $wires end]

    # slot gates, each with its leaves below it
    set gated_nets {}
    foreach gate $gates wire [lrange $wires 0 end-1] {
        $gate swapMaster [[ord::get_db] findMaster $::branch_gate_cell]
        [$gate findITerm CLK] connect $wire
        set gated [[$gate findITerm GCLK] getNet]
        set sinks [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set leaves {}
        if {[llength $sinks] > $::branch_cluster} { set leaves [leaf_buffers $gated $sinks] }
        lappend nets {*}$leaves
        lappend gated_nets $gated
        puts "branch gate [plain_name $gate] ($::branch_gate_cell): [llength $sinks] registers under\
            [llength $leaves] leaf buffers"
    }

    # ungated registers under leaves of their own, fed from their wire through the delay stages
    set leaves [leaf_buffers $trunk [lmap inst $flags { $inst findITerm CLK }]]
    set flag_leaves [lrange $::branch_insts end-[expr {[llength $leaves] - 1}] end]
    lappend nets {*}$leaves
    puts "branch flags and copies: [llength $flags] registers under [llength $leaves] leaf buffers"
    lassign [centre $flags] hub_x hub_y

    # DELAY STAGES
    # The flags' leaves take smaller cells, and then a stage goes in ahead of them, until the flags lead by no more
    # than asked. The first setting within the tolerance is kept, else the one closest to the lead.
    detailed_placement
    estimate_parasitics -placement
    set ordinary_mean [ordinary_mean $boundary ss]
    set chain {}
    set tried {}
    while {1} {
        foreach cell $::branch_flag_leaf_cells {
            foreach leaf $flag_leaves { $leaf swapMaster [[ord::get_db] findMaster $cell] }
            detailed_placement
            estimate_parasitics -placement
            set lead [branch_lead_of $flags $ordinary_mean]
            puts [format "branch stages %d, flag leaves %s: flags lead the ordinary mean (%.1f ps) by %.1f ps at SS" \
                [llength $chain] $cell $ordinary_mean $lead]
            set miss [expr {abs($lead - $::branch_lead)}]
            lappend tried [list $miss [llength $chain] $cell]
            if {$miss <= $::branch_lead_tolerance || $lead < $::branch_lead} break
        }
        if {$miss <= $::branch_lead_tolerance || $lead < $::branch_lead \
            || [llength $chain] == $::branch_most_stages} break
        set heads [expr {[llength $chain] ? [list [[lindex $chain 0] findITerm A]] \
            : [lmap leaf $flag_leaves { $leaf findITerm A }]}]
        set net [branch_cell $::branch_stage_cell $hub_x [expr {$hub_y - 0.27 * ([llength $chain] + 1)}] $trunk]
        foreach head $heads {
            $head disconnect
            $head connect $net
        }
        set chain [linsert $chain 0 [lindex $::branch_insts end]]
        lappend nets $net
    }
    set pick [lindex $tried end]
    if {[lindex $pick 0] > $::branch_lead_tolerance} { set pick [lindex [lsort -real -index 0 $tried] 0] }
    lassign $pick miss stages cell
    while {[llength $chain] > $stages} {
        set stage [lindex $chain 0]
        set out [[$stage findITerm Y] getNet]
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $trunk
        }
        set chain [lrange $chain 1 end]
        set ::branch_insts [lsearch -all -inline -not -exact $::branch_insts $stage]
        set nets [lsearch -all -inline -not -exact $nets $out]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out
    }
    foreach leaf $flag_leaves { $leaf swapMaster [[ord::get_db] findMaster $cell] }
    detailed_placement
    estimate_parasitics -placement
    set lead [branch_lead_of $flags $ordinary_mean]
    puts [format "branch kept: %d stages, flag leaves %s, flags lead by %.1f ps at SS" $stages $cell $lead]

    # KEPT FROM THE REPAIRS
    # Repair would size, buffer or even out the branch like any other clock net, so every branch cell and net, the
    # gates and their nets are kept as built.
    set kept [concat $input_buffer $::branch_insts $gates]
    set_dont_touch [get_cells [lmap inst $kept { get_full_name [get_cells [$inst getName]] }]]
    set_dont_touch [get_nets [lmap net [concat $nets $gated_nets] { $net getName }]]
    global_connect
    return [list branch_cells [llength $::branch_insts] branch_stages $stages branch_flag_leaf_cell $cell \
        branch_ordinary_mean_ss_ps [format %.1f $ordinary_mean] branch_flag_lead_ss_ps [format %.1f $lead]]
}
