# LIBRARIES AND SOCKET
# The socket holds one instance of the model, and every socket port is wired straight to its pin.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_SOCKET)
link_design $::env(CHECK_SOCKET_TOP)

# PORT BUDGETS
# The level's own constraints of the mode, read with ideal clocks, so that every budget counts from the clock edge at
# the chip's registers. The model holds its own derates in its arcs, so none is applied on top.
read_sdc $::env(CHECK_SDC)
unset_timing_derate

# CLOCK PINS
# With an ideal clock the timer reaches a model's registers at the edge and its clock pin earlier by the model's
# shortest or longest clock tree path. The chip clocks the model's registers through one insertion delay instead,
# midway between the two paths, so the pin latencies below move both arrivals to the edge less that insertion.
source $::env(FLOW_TOP)/timing_report.tcl
set model [open $::env(CHECK_MODEL)]
set library [read $model]
close $model
set check [open $::env(CHECK_INSERTION) w]
foreach {found name} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true} $library] {
    regexp -indices "pin\\s*\\(\\s*\"?$name\"?\\s*\\)" $library position
    set text [string range $library [lindex $position 0] [lindex $position 0]+20000]
    if {![regexp {_clock_tree_path} [lindex [regexp -inline {^.*?\n    \}} $text] 0]]} continue
    set shortest [tree_path $library $text min 0.0]
    set longest [tree_path $library $text max 0.0]
    set insertion [expr {($shortest + $longest) / 2.0}]
    set pin [get_pins $::env(CHECK_INSTANCE)/$name]
    set_clock_latency -min [expr {$shortest - $insertion}] $pin
    set_clock_latency -max [expr {$longest - $insertion}] $pin
    puts $check [format "%s\t%.2f\t%.2f\t%.2f" $name $shortest $longest $insertion]
}
close $check

source [file dirname [info script]]/port_table.tcl
write_port_table $::env(CHECK_OUTPUT)
