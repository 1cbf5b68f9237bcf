# LIBRARIES AND DESIGN
# One mode and one corner a session, with the level's own constraints, drivers and loads, timed as sign-off times
# it: extracted wires, propagated clocks, 5% derates and the port budgets from the mean arrival at the port
# registers. The parasitics are read again after the constraints, because the timer keeps each net's reduced model
# from the first reading once an arrival has been asked for.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
source [file dirname [info script]]/read_layout.tcl

set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

source [file dirname [info script]]/port_table.tcl
write_port_table $::env(SLACK_OUTPUT)
