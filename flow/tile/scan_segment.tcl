# The local port's boundary registers form one scan segment: the payloads of each slot gate, then the flags and
# ready copies.
source $::env(FLOW_LEVEL)/local_boundary.tcl
set boundary [local_boundary $branch_depth]
check_boundary $boundary
set segment {}
foreach gate [dict get $boundary gates] {
    set gated [[$gate findITerm GCLK] getNet]
    lappend segment [lmap iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { $iterm getInst } else continue
    }]
}
lappend segment [dict get $boundary registers]
