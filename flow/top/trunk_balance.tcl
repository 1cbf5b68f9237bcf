source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
source $::env(FLOW_LEVEL)/taps.tcl
set reports $::env(REPORTS)
file mkdir $reports
set output [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

read_spef $::env(SPEF)
read_constraints
set tile_views [dict create ss $::env(TILE_SS_LIB) ff $::env(TILE_FF_LIB)]
set before [clock_report $tile_views]

# TRUNK BALANCE AFTER ROUTING
# The trunk is mirrored, but the router draws each of its nets with its own mix of M4 and M6 and its own detours,
# so mirrored branches came up to 15 ps apart after routing (top-r3, top-k6), which no stage before it can see.
# Each tap is brought towards the latest one by the threshold voltage of its cell. A cell of another threshold
# voltage has the same footprint and pins, so the wires stay as routed and the extraction stays valid. A slower
# cell adds about three times as much at SS as at FF, against 1.4 times for the wires, so each tap takes the cell
# that leaves the smaller of its two gaps, SS and FF, the least. A tap drives its tile and the top's registers of
# its slice alike.
proc pin_arrivals {tile} {
    list [rise_latency [get_pins $tile/clk] func_ss clk] [rise_latency [get_pins $tile/clk] func_ff clk]
}

proc worst_gap {arrivals targets} {
    tcl::mathfunc::max {*}[lmap arrival $arrivals target $targets { expr {abs($target - $arrival)} }]
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fernie_tile" *] { get_full_name $cell }]]
set arrivals [dict create]
foreach tile $tiles { dict set arrivals $tile [pin_arrivals $tile] }
set targets [lmap corner {0 1} { tcl::mathfunc::max {*}[lmap tile $tiles { lindex [dict get $arrivals $tile] $corner }] }]
set lines [list [format "latest tile clock pin %.1f ps at SS, %.1f ps at FF" {*}$targets]]
foreach tile $tiles {
    set tap [trunk_tap $tile]
    set master [[$tap getMaster] getName]
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem
    set best $master
    set best_gap [worst_gap [dict get $arrivals $tile] $targets]
    # The trunk cells are kept from repair, and the hold is lifted for the swap alone.
    $tap setDoNotTouch 0
    foreach flavor {SL L R} {
        $tap swapMaster [[ord::get_db] findMaster $stem$flavor]
        set gap [worst_gap [pin_arrivals $tile] $targets]
        if {$gap < $best_gap - 0.1} {
            set best $stem$flavor
            set best_gap $gap
        }
    }
    $tap swapMaster [[ord::get_db] findMaster $best]
    $tap setDoNotTouch 1
    lappend lines [format "%s tap %s %s -> %s, clock pin SS %.1f FF %.1f -> SS %.1f FF %.1f ps" $tile [$tap getName] \
        $master $best {*}[dict get $arrivals $tile] {*}[pin_arrivals $tile]]
}

# REPORTS
set after [clock_report $tile_views]
write_lines $reports/balance.txt [concat $lines {"before"} $before {"after"} $after]

# The wires and their extraction are those of the routed database.
write_db $::env(STAGE_OUTPUT)
write_def $output.def
file copy -force $::env(SPEF) $output.spef
file mtime $output.spef [clock seconds]
