# HOLD PADS ON THE TILE INPUTS
# The local inputs and the link inputs of the end tiles go from their port buffer straight to a tile pin. A tile pin
# short of the hold margin in any scene gets pads on its port's own net, between the port buffer and the pin. Each
# pad is the slowest of the ladder that leaves setup at SS above the floor, or no worse where it was already below
# it, so a pin without a window keeps its setup and misses hold.

proc pin_slack {pin side scenes} {
    with_output_to_variable text {
        report_checks -to $pin -path_delay $side -scenes $scenes -format end -group_path_count 1
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# The ports that reach a tile pin through buffers alone.
proc straight_inputs {} {
    lmap port [get_ports -filter "direction == input" {local* east_* west_*}] {
        if {![llength [tile_input_pins [list $port]]]} continue
        set port
    }
}

# The tile pin of each port, behind its port buffer and any pads.
proc tile_input_pins {ports} {
    set pins {}
    foreach port $ports {
        set net [get_nets -of_objects $port]
        for {set depth 0} {$depth < 8} {incr depth} {
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] instance]
            set master [get_property $cell ref_name]
            if {$master eq "fernie_tile"} {
                lappend pins [lindex $loads 0]
                break
            }
            if {![string match BUF* $master]} break
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
        }
    }
    return $pins
}

# Returns the pins padded, the pads put in and the pins still short of hold.
proc pad_tile_pins {pins hold_margin setup_floor} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
    set hold_scenes {func_ss func_ff shift_ss shift_ff}
    set pads 0
    set padded 0
    set short 0
    foreach pin $pins {
        set hold [pin_slack $pin min $hold_scenes]
        if {$hold eq "" || $hold >= $hold_margin} continue
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.5}]]
        set count 0
        while {$count < 4 && $hold < $hold_margin} {
            set setup [pin_slack $pin max func_ss]
            set placed ""
            foreach cell $pad_cells {
                set pad [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                    -buffer_name local_hold_pad -net_name local_hold_pad]
                set after [pin_slack $pin max func_ss]
                if {$after >= min($setup_floor, $setup)} {
                    set placed $pad
                    break
                }
                remove_buffers [get_cells [get_full_name $pad]]
            }
            if {$placed eq ""} break
            set hold [pin_slack $pin min $hold_scenes]
            incr count
        }
        incr pads $count
        if {$count} { incr padded }
        if {$hold < 0.0} { incr short }
    }
    list $padded $pads $short
}

# The pads between a tile pin and its port buffer, the nearest to the pin first.
proc pin_pads {pin} {
    set pads {}
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_hold_buffer $driver]} break
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
    return $pads
}

# Pads before a tile pin short of the setup floor are swapped for faster cells of the ladder, the nearest to the pin
# first. Each takes the slowest cell that brings the pin to the floor, or else the one that gains most, as long as the
# pin keeps the hold margin in every scene. Returns the pins that gained, the swaps and the pins still short of zero.
proc trim_tile_pins {pins setup_floor hold_margin} {
    set hold_scenes {func_ss func_ff shift_ss shift_ff}
    set ladder [lmap name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} { [ord::get_db] findMaster $name }]
    set gained 0
    set swaps {}
    set short 0
    foreach pin $pins {
        set setup [pin_slack $pin max func_ss]
        if {$setup eq "" || $setup >= $setup_floor} continue
        set start $setup
        foreach pad [pin_pads $pin] {
            if {$setup >= $setup_floor} break
            set was [$pad getMaster]
            set best $was
            foreach master $ladder {
                if {$master eq $was} continue
                $pad swapMaster $master
                set after [pin_slack $pin max func_ss]
                if {$after <= $setup + 0.05 || [pin_slack $pin min $hold_scenes] < $hold_margin} continue
                set best $master
                set setup $after
                if {$setup >= $setup_floor} break
            }
            $pad swapMaster $best
            if {$best ne $was} {
                lappend swaps [format "%s %s -> %s for %s" [$pad getName] [$was getName] [$best getName] \
                    [get_full_name $pin]]
            }
        }
        if {$setup > $start} { incr gained }
        if {$setup < 0.0} { incr short }
    }
    list $gained $swaps $short
}

# The nets from each port to its tile pin, through the port buffer and any pads.
proc straight_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $ports {
        set net [[$block findBTerm [get_name $port]] getNet]
        while {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set net $next
        }
    }
    return $nets
}

# Whether a chain of hold buffers sits between a port buffer and a tile pin.
proc feeds_tile {chain} {
    set driver ""
    foreach iterm [[[[lindex $chain 0] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![string match port_buffer* $driver]} { return 0 }
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
