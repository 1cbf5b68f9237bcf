read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# UNITS OF THE REGISTERS
# Synthesis flattens the tile, so only registers and clock gates keep their hierarchical names.
set units {input route allocator crossbar output local clock control}
set prefixes {
    g_link_input  input
    u_local_input input
    u_route       route
    u_allocator   allocator
    g_link_output output
    u_local       local
    u_control     control
}
# A label is the unit and the port (0 ring east, 1 ring west, 2 express east, 3 express west, 4 local; - for none).
proc label_of_name {name} {
    foreach {prefix unit} $::prefixes {
        if {![string match "${prefix}*" $name]} continue
        set port -
        regexp {^g_link_(?:input|output)\[(\d)\]} $name -> port
        if {[string match u_local* $name]} { set port 4 }
        return [list $unit $port]
    }
    return ""
}

set label [dict create]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [label_of_name $name]
    if {[$master findMTerm GCLK] ne "NULL"} {
        dict set label $inst [list clock [expr {$unit eq "" ? "-" : [lindex $unit 1]}]]
        continue
    }
    if {$unit eq ""} continue
    dict set label $inst $unit
    lappend registers $inst
}

# CLOCK BUFFERS
foreach inst [$block getInsts] {
    if {[dict exists $label $inst] || [[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict set label $inst {clock -} }
    }
}

# CONNECTIVITY OF THE LOGIC
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
# The signal nets on an instance's inputs or on its outputs.
proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend nets $net
    }
    return $nets
}
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && [$master getType] eq "CORE"}
}

# CAPTURE UNIT
# Logic takes the unit of the nearest registers that it feeds, found breadth first backwards from their inputs.
set front $registers
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $label $inst]
        foreach net [signal_nets $inst in] {
            set driver [driver_of $net]
            if {$driver eq "" || [dict exists $label $driver] || ![is_logic $driver]} continue
            dict set label $driver $unit
            lappend next $driver
        }
    }
    set front $next
}

# SOURCES OF THE LOGIC
# Each logic cell collects the input ports and the route table whose registers reach it, in topological order.
set mask [dict create]
set pending [dict create]
set ready {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set count 0
    foreach net [signal_nets $inst in] {
        set driver [driver_of $net]
        if {$driver ne "" && [is_logic $driver]} { incr count }
    }
    dict set pending $inst $count
    dict set mask $inst 0
    if {!$count} { lappend ready $inst }
}
foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    set bit -1
    if {[regexp {^g_link_input\[(\d)\]} $name -> port]} { set bit $port }
    if {[string match u_local_input* $name]} { set bit 4 }
    if {[string match u_route* $name]} { set bit 5 }
    if {$bit < 0} continue
    foreach net [signal_nets $inst out] {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[dict exists $mask $load]} { dict set mask $load [expr {[dict get $mask $load] | (1 << $bit)}] }
        }
    }
}
while {[llength $ready]} {
    set inst [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    set bits [dict get $mask $inst]
    foreach net [signal_nets $inst out] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![dict exists $pending $load]} continue
            dict set mask $load [expr {[dict get $mask $load] | $bits}]
            set left [expr {[dict get $pending $load] - 1}]
            dict set pending $load $left
            if {!$left} { lappend ready $load }
        }
    }
}

# CROSSBAR, BUFFER READ AND ROUTE LOOKUP
# Logic that brings data of two or more input ports into an output register or the ejection queue is the crossbar,
# and logic that brings data of one input port there is that port's buffer read. Logic that reads the route table,
# outside the crossbar, is the route unit's lookup.
dict for {inst bits} $mask {
    if {![dict exists $label $inst]} continue
    set ports 0
    for {set bit 0} {$bit < 5} {incr bit} { incr ports [expr {($bits >> $bit) & 1}] }
    set unit [lindex [dict get $label $inst] 0]
    if {$ports >= 2 && $unit in {output local}} {
        dict set label $inst {crossbar -}
    } elseif {$ports == 1 && $unit in {output local}} {
        for {set port 0} {!(($bits >> $port) & 1)} {incr port} {}
        dict set label $inst [list input $port]
    } elseif {($bits >> 5) & 1} {
        dict set label $inst {route -}
    }
}

# DRIVEN UNIT
# Logic that feeds no register, such as an output pin's buffer, takes the unit of its driver.
set front [dict keys $label]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $label $inst]
        if {[lindex $unit 0] eq "clock"} continue
        foreach net [signal_nets $inst out] {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[dict exists $label $load] || ![is_logic $load]} continue
                dict set label $load $unit
                lappend next $load
            }
        }
    }
    set front $next
}

# COUNTS
set counts [dict create]
foreach unit $units { dict set counts $unit 0 }
dict for {inst unit} $label { dict incr counts [lindex $unit 0] }
set logic 0
foreach inst [$block getInsts] { if {[is_logic $inst] || [[$inst getMaster] isSequential]} { incr logic } }
puts "cells by unit: [join [lmap unit $units {format {%s %d} $unit [dict get $counts $unit]}] {, }],\
    none [expr {$logic - [dict size $label]}]"

# TABLE FOR THE PICTURE
# Highlights are not drawn in a session without a window, so the picture is drawn from this table.
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    format "%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]
}
set table [open $::env(UNIT_TABLE) w]
puts $table "die\tdie\t-\t[microns [$block getDieArea]]"
puts $table "core\tcore\t-\t[microns [$block getCoreArea]]"
dict for {inst unit} $label {
    puts $table "[string map {\\ {}} [$inst getName]]\t[join $unit \t]\t[microns [$inst getBBox]]"
}
close $table
