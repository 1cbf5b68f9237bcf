# LAYOUT FROM DEF
# The kit's LEFs, any macro's abstract (VIEW_MACRO_LEFS), then the level's routed DEF.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
if {[info exists ::env(VIEW_MACRO_LEFS)]} {
    foreach lef $::env(VIEW_MACRO_LEFS) { read_lef $lef }
}
read_def $::env(VIEW_DEF)
