# LIBRARIES
foreach lib $::env(LIBS_SS) { read_liberty $lib }
foreach lib $::env(LIBS_FF) { read_liberty $lib }

# DESIGN
read_db $::env(STAGE_INPUT)

# MODES
# Both modes are timed at the slow and the fast corner in one session. The scan enable is left free in shift mode:
# held at 1 it can stop the clock at the clock gates in some timers, and the shift paths behind them would then get
# no hold repair. Behind the tree the port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read, so a stage reads them again once its wires are estimated or extracted.
proc read_modes {} {
    set_mode func
    read_sdc $::env(SDC)
    set_mode shift
    read_sdc $::env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    set_mode func
}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_modes

# SCENES
define_scene ss -mode func -liberty $::env(LIBS_SS)
define_scene ff -mode func -liberty $::env(LIBS_FF)
define_scene shift_ss -mode shift -liberty $::env(LIBS_SS)
define_scene shift_ff -mode shift -liberty $::env(LIBS_FF)
set scenes {ss ff shift_ss shift_ff}

# WIRES AND CELLS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

# The clock is routed on M5 and M6, whose resistance is well under the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Worst setup and hold slack and total negative slack in each scene, as a list of key and value pairs.
proc slack_figures {} {
    set figures {}
    foreach scene $::scenes {
        lappend figures \
            setup_${scene}_ps [format %.1f [worst_slack -max -scene $scene]] \
            tns_${scene}_ps [format %.1f [total_negative_slack -max -scene $scene]] \
            hold_${scene}_ps [format %.1f [worst_slack -min -scene $scene]] \
            hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -scene $scene]]
    }
    return $figures
}

proc print_figures {figures} {
    foreach {key value} $figures { puts "$key $value" }
}
