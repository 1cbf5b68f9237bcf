source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
source $::env(FLOW_COMMON)/gate_placement.tcl

# LOCAL INPUT REGISTERS IN LVT
# The first registers behind the local inputs take the LVT master of the same footprint. At SS the RVT scan flop's
# setup is about 11 ps longer, against 2.5 ps less hold at FF, and the top's window on a local pin is the sum of the
# two.
set block [ord::get_db_block]
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match local_* [$bterm getName]]} { lappend nets [$bterm getNet] }
}
set seen {}
set swapped 0
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
            if {[regexp {^S?DF\w*_ASAP7_75t_R$} $master]} {
                replace_cell [get_cells [$inst getName]] [string range $master 0 end-1]L
                incr swapped
            }
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
}
puts "local input registers in LVT: $swapped"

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
