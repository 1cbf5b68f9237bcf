# CONSTRAINTS WITHOUT DRIVERS
# A timing model counts the clock port's driving cell into every arc, so the views are written without them.
set views $::env(VIEWS)
file mkdir $views
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set sdc [open $views/$::env(DESIGN).views.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sdc
set ::env(SDC) $views/$::env(DESIGN).views.sdc

# One corner a session, or the model mixes the corners' delays. Behind the tree the clock is propagated and the
# routed wires are read from their extraction.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
if {[info exists ::env(VIEW_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(SDC)
} else {
    estimate_parasitics -placement
}

# VIEWS
set corner $::env(VIEW_CORNER)
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN).$corner.lib
