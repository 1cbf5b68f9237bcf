# LIBRARIES AND DESIGN
# One corner a session: with several loaded, a model takes the slow corner's clock-to-output at the fast corner too.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set_routing_layers -signal $::env(VIEW_SIGNAL_LAYERS) -clock $::env(VIEW_CLOCK_LAYERS)

# CONSTRAINTS
# The tree is built, so the port budgets count from the mean arrival at the port registers, which needs the
# extracted wires first. The parasitics are read again after the constraints, because the timer keeps each
# net's reduced model from the first reading once an arrival has been asked for.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_MODEL)
