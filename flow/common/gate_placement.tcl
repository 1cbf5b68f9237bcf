# CLOCK GATES AT THEIR REGISTERS
# The placer weighs a gate's wide clock net little and leaves it near its enable logic. Each clock gate is moved
# to the middle of the registers that it drives, so the gated branch of the tree stays short; legalization follows.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] eq "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {!$sinks} continue
    $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    incr moved
}
puts "clock gates moved to their registers: $moved"
