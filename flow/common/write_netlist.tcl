read_db $::env(STAGE_INPUT)

# Physical cells (taps, fillers, decaps) carry no logic and are left out, so the netlist simulates with the
# kit's cell models alone.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$cell getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(STAGE_OUTPUT)
