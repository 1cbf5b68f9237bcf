# TYPICAL CORNER
# Clock-pin slew is bounded at TT, so this session reads the TT libraries and the tile's TT view alone.
foreach lib $::env(LIBS_TT) { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree stage's estimate for the clock wires, or the routed extraction where there is one.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# WORST CLOCK PINS
# Every register's clock pin, with the worst pin of each counter and the worst pin outside the counter banks.
set limit 60.0
set slews {}
foreach pin [all_registers -clock_pins] { lappend slews [list [get_full_name $pin] [get_property $pin slew_max_rise]] }
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
set counters {}
set others 0.0
foreach item $slews {
    lassign $item name slew
    if {$slew > $limit} { incr over }
    if {[regexp {^(g_slice\[\d\]\.u_counter_bank\.g_counter\[\d\])} $name -> counter]} {
        if {![dict exists $counters $counter]} { dict set counters $counter $slew }
    } else {
        set others [expr {max($others, $slew)}]
    }
}
set lines [list [format "clock pins %d, over %.0f ps at TT %d, worst %.1f ps at %s" [llength $slews] $limit $over \
    [lindex $slews 0 1] [lindex $slews 0 0]]]
lappend lines [format "worst outside the counter banks %.1f ps" $others]
dict for {counter slew} $counters { lappend lines [format "%-48s %.1f ps" $counter $slew] }
set file [open $::env(SLEW_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 1] \n]
