read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so they are left out of this session's copy unless PICTURE_SUPPLY is 1.
if {!([info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY))} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -width 1200 $::env(PICTURE)
