read_db $::env(STAGE_INPUT)

# CUT
# The middle scan flop by name loses its scan input, which opens the chain that it sits on and no other.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops]
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] opened"

write_db $::env(STAGE_OUTPUT)
