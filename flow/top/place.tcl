source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR
# scan_en is held at 0 by case analysis in functional mode, yet drives every scan flop and clock gate, so its net
# is buffered as well.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
# Swaps for wire length are kept within 5 um, so the express stages stay under their tiles.
improve_placement -max_displacement 5
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
