source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
source $::env(FLOW_COMMON)/gate_placement.tcl

# REPAIR
# scan_en is held at 0 by case analysis in functional mode, yet drives every scan flop and clock gate, so its net
# is buffered as well.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)

# LEGAL PLACEMENT
detailed_placement

# SETUP REPAIR
# Timing is repaired once on the placement too, so that what is left for the tree and routing is seen here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
