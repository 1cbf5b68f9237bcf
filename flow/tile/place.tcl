source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# LOCAL PIN PATHS AT THEIR PINS
# Global placement leaves a local input's port buffer and kept cell where their other nets pull them, up to 30 um
# from the pin, and a port net alone then took 20 ps at SS. The port buffers, the kept cells and the ungated
# boundary registers are moved onto their pin, and legalization below sets them in the nearest free sites. The
# payload registers stay beside their port buffers where global placement put them: moved onto the pins as well,
# they were spread up to 21 um by legalization.
source $::env(FLOW_LEVEL)/local_boundary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boundary [local_boundary 1]
set at_pins {}
foreach inst [concat [dict get $boundary buffers] [dict get $boundary cells] [dict get $boundary registers]] {
    dict set at_pins [$inst getName] $inst
}
set core_top [[$block getCoreArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $at_pins [$inst getName]]} continue
            dict unset at_pins [$inst getName]
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$core_top - [$master getHeight]}]
            incr moved
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
}
puts "local pin path cells moved onto their pins: $moved"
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
