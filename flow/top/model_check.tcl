# LIBRARIES AND SOCKET
# The socket holds one instance of the segment's model, and every socket port is wired straight to its pin.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_SOCKET)
link_design fernie_rtr_socket

# PORT BUDGETS
# The segment's own constraints, read with ideal clocks, so that every budget counts from the clock edge at the
# chip's registers. The model's arcs already hold the derates.
read_sdc $::env(CHECK_SDC)
unset_timing_derate

# CLOCK TREE PATHS OF THE MODEL
source $::env(FLOW_LEVEL)/timing_report.tcl
set model [open $::env(CHECK_MODEL)]
set library [read $model]
close $model
foreach clock {clk pclk} {
    if {![regexp -indices "pin\\s*\\(\\s*\"?$clock\"?\\s*\\)" $library found]} { error "model without clock pin $clock" }
    set pin [string range $library [lindex $found 0] [lindex $found 0]+20000]
    set shortest($clock) [tree_path $library $pin min 0.0]
    set longest($clock) [tree_path $library $pin max 0.0]
    dict set insertions model $clock [expr {($shortest($clock) + $longest($clock)) / 2.0}]
}

# The sign-off run's mean register arrival of each clock, for the second pass.
set file [open $::env(CHECK_ARRIVALS)]
foreach {clock arrival} [read $file] { dict set insertions signoff $clock $arrival }
close $file

# PORT SLACK
# The worst slack of each group of ports, for paths that start at its inputs or end at its outputs.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { return "" }
    format %.1f [get_property [lindex $ends 0] slack]
}

set check [open $::env(CHECK_OUTPUT) w]
set groups {east_ring east_express6 east_express7 west_ring west_express0 west_express1 local apb scan}

# With an ideal clock the timer reaches a model's registers at the edge and its clock pin earlier by the model's
# shortest or longest clock tree path. The chip instead clocks the segment's registers at its own edge through one
# insertion delay, so the pin latencies below move both early and late arrivals there. The first pass takes the
# model's insertion, midway between its two paths as the top takes a tile's, and the second sign-off's mean arrival.
foreach reference {model signoff} {
    foreach clock {clk pclk} {
        set insertion [dict get $insertions $reference $clock]
        set_clock_latency -clock $clock -min [expr {$shortest($clock) - $insertion}] [get_pins u_segment/$clock]
        set_clock_latency -clock $clock -max [expr {$longest($clock) - $insertion}] [get_pins u_segment/$clock]
        puts $check [format "insertion %s %s %.1f" $reference $clock $insertion]
    }
    foreach group $groups {
        set pattern [expr {$group eq "scan" ? "scan_in*" : "${group}*"}]
        set inputs [get_ports -quiet -filter "direction == input" $pattern]
        set pattern [expr {$group eq "scan" ? "scan_out*" : "${group}*"}]
        set outputs [get_ports -quiet -filter "direction == output" $pattern]
        if {![llength $inputs] || ![llength $outputs]} { error "no ports in group $group" }
        foreach side {max min} name {setup hold} {
            puts $check "slack $reference $group in $name [worst $side -from $inputs]"
            puts $check "slack $reference $group out $name [worst $side -to $outputs]"
        }
    }
}
close $check
