source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports leaves out scan_en, which case analysis holds,
# so that one is buffered by name.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[ord::get_db_block] findBTerm scan_en] getNet] \
    -buffer_name scan_en_port -net_name scan_en_buffered

# GLOBAL PLACEMENT
# Timing-driven, with the port delays against the clock tree still to be built.
global_placement -timing_driven {*}$::env(GLOBAL_PLACE_OPTIONS) -density 0.70

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(STAGE_OUTPUT)
