source $::env(FLOW_COMMON)/modes.tcl
set reports $::env(REPORTS)
file mkdir $reports
set output [file rootname $::env(STAGE_OUTPUT)]

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTED DATABASE
# The extraction below drops the router's patches from the design in some tools, so both files are written first.
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# REPORTS
set stage route
source $::env(FLOW_LEVEL)/routed_reports.tcl
