# LIBRARIES
# The slow corner unless a stage names another, such as a timing view of the fast corner.
set corner_libs $::env(LIBS_SS)
if {[info exists ::env(CORNER_LIBS)]} { set corner_libs $::env(CORNER_LIBS) }
foreach lib $corner_libs { read_liberty $lib }

# DESIGN
if {[info exists ::env(STAGE_INPUT)] && [string match *.odb $::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# CONSTRAINTS
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
