# The trunk cell nearest the tile's clock pin, through any buffers between them.
proc trunk_tap {tile} {
    set block [ord::get_db_block]
    set net [[[$block findInst $tile] findITerm clk] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "$tile: the clock pin has no driver" }
        if {[string match clock_trunk_* [$driver getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}
