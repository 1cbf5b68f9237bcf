source $::env(FLOW_COMMON)/modes.tcl
read_spef $::env(PORT_SPEF)
read_modes

proc slack_of {text} {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    error "no slack in: $text"
}

# The late delay at SS from a local input pin to its register: from the pin itself, and from the input delay's
# point, which adds the driving cell's delay into the pin's load.
proc pin_delays {port} {
    with_output_to_variable text { report_checks -path_delay max -from $port -scenes ss -digits 3 }
    if {![regexp {(-?[0-9.]+) [v^] input external delay} $text -> outside]
        || ![regexp {(-?[0-9.]+) [v^] \S+ \(in\)} $text -> pin]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "no path from [get_full_name $port] in: $text"
    }
    list [expr {$arrival - $pin}] [expr {$arrival - $outside}]
}

proc port_slack {port delay scene} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks -path_delay $delay $side $port -scenes $scene -format end -digits 3
    }
    slack_of $text
}

# LOCAL PINS
# Setup at SS plus hold at FF, pin by pin, is the window that the top must leave each local pin.
set table [open $::env(PORT_TABLE) w]
puts $table "port\tsetup_ss\thold_ff\tsum\tpin_to_register_ss\twith_driver_ss"
foreach group {local_in_data local_in_side local_in_valid local_out_ready} {
    set worst ""
    foreach object [get_ports ${group}*] {
        set port [get_full_name $object]
        set setup [port_slack $object max ss]
        set hold [port_slack $object min ff]
        set sum [expr {$setup + $hold}]
        lassign [pin_delays $object] from_pin from_outside
        puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $port $setup $hold $sum $from_pin $from_outside]
        dict lappend from_pins $group $from_pin
        dict lappend from_outsides $group $from_outside
        if {$worst eq "" || $sum < [lindex $worst 1]} { set worst [list $port $sum $setup $hold] }
        dict lappend setups $group $setup
        dict lappend holds $group $hold
    }
    lassign $worst port sum setup hold
    puts [format "window %s: worst pin %s %.1f ps (setup %.1f, hold %.1f); group setup %.1f, hold %.1f" $group $port \
        $sum $setup $hold [tcl::mathfunc::min {*}[dict get $setups $group]] \
        [tcl::mathfunc::min {*}[dict get $holds $group]]]
    puts [format "delay %s: pin to register at SS up to %.1f ps, %.1f ps with the driving cell" $group \
        [tcl::mathfunc::max {*}[dict get $from_pins $group]] [tcl::mathfunc::max {*}[dict get $from_outsides $group]]]
}
close $table

# RING AND EXPRESS PINS OF THE SEGMENT EDGE, AND SEGMENT_BASE
# segment_base runs from one top register to all eight tiles, the longest wire into a tile's control pins.
foreach group {ring_*_in_side* ring_*_in_valid ring_*_in_vc ring_*_out_credit* ring_*_out_receiver_alive
               express_*_in_side* ring_*_out_adv* express_*_out_adv* segment_base*} {
    set worst ""
    foreach object [get_ports $group] {
        set setup [port_slack $object max ss]
        if {$worst eq "" || $setup < [lindex $worst 1]} { set worst [list [get_full_name $object] $setup] }
    }
    puts [format "setup %s: %.1f ps (%s)" $group [lindex $worst 1] [lindex $worst 0]]
}
