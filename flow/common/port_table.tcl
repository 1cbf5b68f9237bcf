# WORST SLACK OF EVERY PORT
# The worst slack of the paths through each port's pin: those that start at an input or end at an output. Clock
# sources, ports without a path and ports that case analysis holds are left out. One line a port and check: name,
# direction, setup or hold, slack in ps.
proc port_worst {port side} {
    set slack [get_property [sta::get_port_pin $port] slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} { return "" }
    format %.2f $slack
}

proc write_port_table {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set table [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports} continue
        if {$direction ni {input output}} continue
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        foreach side {max min} check {setup hold} {
            set slack [port_worst $port $side]
            if {$slack ne ""} { puts $table "$name\t$direction\t$check\t$slack" }
        }
    }
    close $table
}
