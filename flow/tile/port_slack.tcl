source $::env(FLOW_COMMON)/modes.tcl
read_spef $::env(PORT_SPEF)
read_modes

proc slack_of {text} {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    error "no slack in: $text"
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
puts $table "port\tsetup_ss\thold_ff\tsum"
foreach group {local_in_data local_in_side local_in_valid local_out_ready} {
    set worst ""
    foreach object [get_ports ${group}*] {
        set port [get_full_name $object]
        set setup [port_slack $object max ss]
        set hold [port_slack $object min ff]
        set sum [expr {$setup + $hold}]
        puts $table [format "%s\t%.1f\t%.1f\t%.1f" $port $setup $hold $sum]
        if {$worst eq "" || $sum < [lindex $worst 1]} { set worst [list $port $sum $setup $hold] }
        dict lappend setups $group $setup
        dict lappend holds $group $hold
    }
    lassign $worst port sum setup hold
    puts [format "window %s: worst pin %s %.1f ps (setup %.1f, hold %.1f); group setup %.1f, hold %.1f" $group $port \
        $sum $setup $hold [tcl::mathfunc::min {*}[dict get $setups $group]] \
        [tcl::mathfunc::min {*}[dict get $holds $group]]]
}
close $table

# RING AND EXPRESS PINS OF THE SEGMENT EDGE
foreach group {ring_*_in_side* ring_*_in_valid ring_*_in_vc ring_*_out_credit* ring_*_out_receiver_alive
               express_*_in_side* ring_*_out_adv* express_*_out_adv*} {
    set worst ""
    foreach object [get_ports $group] {
        set setup [port_slack $object max ss]
        if {$worst eq "" || $setup < [lindex $worst 1]} { set worst [list [get_full_name $object] $setup] }
    }
    puts [format "setup %s: %.1f ps (%s)" $group [lindex $worst 1] [lindex $worst 0]]
}
