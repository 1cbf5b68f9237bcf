# TILE BALANCE
# A tile's registers are brought to the mean of the top's registers at its clock pin, judged on the mean of the
# offsets at SS and FF, because the two corners can pull opposite ways. An early tile gets buffers at its pin, and a
# late one is left as it is, because the builder's own buffer on its pin drives a branch that it chose. Returns one
# line a tile.
# A buffer stays as long as it leaves the tile no more than this late, in ps. An early tile takes setup from every
# input of the tile and a late one from its outputs, which keep more: tiles left 3 to 6 ps early at this stage ended
# up to 12 ps early and missed the end tiles' express inputs by 17.5 ps (top-t24), where tiles left 3 to 5 ps late
# met them (top-t23).
set tile_late_limit 10.0
proc tile_offsets {tile means tile_views} {
    mean [lmap {scene average} $means {
        tile_offset $tile $scene clk $average [dict get $tile_views [lindex [split $scene _] end]]
    }]
}

proc balance_tiles {tile_views tolerance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set means {}
    foreach scene {func_ss func_ff} { dict set means $scene [mean [dict values [register_latencies $scene clk]]] }
    set lines {}
    foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fernie_tile" *] { get_full_name $cell }]] {
        set box [[[$block findInst $tile] findITerm clk] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.5}]]
        set before [tile_offsets $tile $means $tile_views]
        set offset $before
        set count 0
        while {$count < 4 && $offset < -$tolerance} {
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $tile/clk] \
                -location $location -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay]
            set next [tile_offsets $tile $means $tile_views]
            # A buffer that leaves the tile too late is taken out again, as on a heavy pin.
            if {$next > $::tile_late_limit} {
                remove_buffers [get_cells [get_full_name $buffer]]
                break
            }
            set offset $next
            incr count
        }
        set text "%s registers against the mean %+.1f ps, %d buffers put on its pin, then %+.1f ps"
        lappend lines [format $text $tile $before $count $offset]
    }
    return $lines
}
