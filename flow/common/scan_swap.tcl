source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# Flops named in SCAN_SKIP (patterns of instance names), such as synchronizers, stay plain.
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]

# SWAP
# The scan twin has the plain flop's pins and two more, so each flop is made again under its own name on the
# same nets and in the same placement group, and its SE pin joins scan_en. SI stays open until the chains are
# stitched after placement.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [listed [$inst getName] $skip]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend skipped "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $flop }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan swap: $swapped flops replaced by their scan twins"
if {[llength $skipped]} { error "flops without a scan twin: [join $skipped {, }]" }
write_db $::env(STAGE_OUTPUT)
