source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports leaves out scan_en, which case analysis holds,
# so that one is buffered by name.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[ord::get_db_block] findBTerm scan_en] getNet] \
    -buffer_name scan_en_port -net_name scan_en_buffered

# LOCAL PIN PATHS
# The local input pins have little time at the top, so nothing may be added between a pin and its boundary
# register: the pin nets, the port buffers and the kept cells between them are kept from every later repair, hold
# repair included. The port buffers are strong SLVT buffers and the kept cells take their SLVT twins.
source $::env(FLOW_LEVEL)/local_boundary.tcl
set boundary [local_boundary 1]
check_boundary $boundary
set port_buffers 0
foreach inst [dict get $boundary buffers] {
    set input [[$inst findITerm A] getNet]
    if {![llength [$input getBTerms]]} {
        puts "WARNING buffer [plain_name $inst] ([[$inst getMaster] getName]) stands on a local pin path behind the\
            port buffer"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    incr port_buffers
}
foreach inst [dict get $boundary cells] {
    set master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
    if {$twin eq "NULL"} { error "no SLVT twin of $master for [plain_name $inst]" }
    $inst swapMaster $twin
}
set_dont_touch [get_cells [lmap inst [concat [dict get $boundary buffers] [dict get $boundary cells]] {
    get_full_name [get_cells [$inst getName]]
}]]
set_dont_touch [get_nets [dict get $boundary nets]]
puts "local pin paths: $port_buffers port buffers in BUFx6f SLVT, [llength [dict get $boundary cells]] kept cells in\
    SLVT, [llength [dict get $boundary nets]] nets kept"

# REGIONS BY DATA FLOW
# Each link port's registers are held at the edge of its pins, the local port's at the north edge, and the allocator
# and route table in the middle, beside the crossbar. Only registers keep their module's name after synthesis, so
# they alone join a region. A region is closed to every cell outside its group, so the regions keep a channel
# along the edges for the port buffers and leave the middle to the buffer reads, the crossbar and the local input
# buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set channel 3.0
set region_density 0.75

# Registers whose names match a pattern. The results of the route lookup (the head's route and VC, each entry's
# stored route) stay free, so that they can sit between the table and their buffers.
proc registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match *u_input.head_route* $name] || [string match *u_input.head_link_vc* $name] \
            || [string match *.stored_route* $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc area {insts} {
    global dbu
    set sum 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set sum [expr {$sum + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $sum
}

proc fence {name x1 y1 x2 y2 insts} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
        [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "region %s: %d cells, %.1f um2 in %.1f x %.1f um" $name [llength $insts] [area $insts] \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Each band is as deep as its registers need at the region density.
set ring_east [registers {{g_link_input\[0\]*} {g_link_output\[0\]*}}]
set ring_west [registers {{g_link_input\[1\]*} {g_link_output\[1\]*}}]
set express_east [registers {{g_link_input\[2\]*} {g_link_output\[2\]*}}]
set express_west [registers {{g_link_input\[3\]*} {g_link_output\[3\]*}}]
set local_port [registers {u_local.*}]
set middle [registers {u_route.* u_allocator.*}]

set width [expr {$right - $left - 2 * $channel}]
set express_depth [expr {2 * [area $express_west] / $region_density / $width}]
set local_depth [expr {[area $local_port] / $region_density / $width}]
set south [expr {$bottom + $channel + $express_depth}]
set north [expr {$top - $channel - $local_depth}]
set ring_depth [expr {[area $ring_east] / $region_density / ($north - $south)}]
set centre [expr {($left + $right) / 2}]

fence express_west [expr {$left + $channel}] [expr {$bottom + $channel}] $centre $south $express_west
fence express_east $centre [expr {$bottom + $channel}] [expr {$right - $channel}] $south $express_east
fence ring_west [expr {$left + $channel}] $south [expr {$left + $channel + $ring_depth}] $north $ring_west
fence ring_east [expr {$right - $channel - $ring_depth}] $south [expr {$right - $channel}] $north $ring_east
fence local_port [expr {$left + $channel}] $north [expr {$right - $channel}] [expr {$top - $channel}] $local_port

# ROUTE LOOKUP
# The table's entry decode and the five lookup selects, the cells that the table registers reach on their way to a
# lookup result, go into the middle box with the table. Left out, they could not enter the box, and all five lookups
# gathered at one side of it, so the side inputs of the far side crossed the tile to the lookup and back.
set table_fanout {}
set nets {}
foreach inst [$block getInsts] {
    if {![string match u_route.table_* [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] } }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [dict exists $table_fanout [$inst getName]]} continue
        dict set table_fanout [$inst getName] $inst
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
    }
}
set lookup {}
set nets {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![[$inst getMaster] isSequential] || !([string match *u_input.head_route* $name] \
        || [string match *u_local_input.head_route* $name] || [string match *.stored_route* $name])} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} { lappend nets [$data getNet] }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![dict exists $table_fanout [$inst getName]] || [dict exists $lookup [$inst getName]]} {
            continue
        }
        dict set lookup [$inst getName] $inst
        foreach input [$inst getITerms] { if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] } }
    }
}
set lookup [dict values $lookup]
if {![llength $lookup]} { error "no route lookup logic found between the table and the lookup results" }

# The table and allocator take a box in the middle at a lower density, with room for the crossbar around it. The
# lookup logic adds its area at the density of the other regions.
set middle_side [expr {sqrt([area $middle] / 0.5 + [area $lookup] / $region_density)}]
set middle [concat $middle $lookup]
set middle_y [expr {($south + $north) / 2}]
fence middle [expr {$centre - $middle_side / 2}] [expr {$middle_y - $middle_side / 2}] \
    [expr {$centre + $middle_side / 2}] [expr {$middle_y + $middle_side / 2}] $middle

# SOUTH ROWS
# The port buffers of the express and control pins crowd the first rows and set the tile's worst drop there. A
# partial blockage over the first eight rows spreads them further north. It is cut around the fixed tap and edge
# cells of each row, because legalization refuses a fixed cell under a blockage.
set row_height 0.27
set south_rows 8
set fixed {}
set blockages {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend fixed [$inst getBBox] }
}
for {set row 0} {$row < $south_rows} {incr row} {
    set y1 [expr {$bottom + $row * $row_height}]
    set y2 [expr {$y1 + $row_height}]
    set edges {}
    foreach box $fixed {
        if {[$box yMin] < round($y2 * $dbu) && [$box yMax] > round($y1 * $dbu)} {
            lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    set x1 $left
    foreach edge [lsort -real -index 0 $edges] {
        lassign $edge start end
        if {$start > $x1} { lappend blockages [create_blockage -region [list $x1 $y1 $start $y2] -max_density 50] }
        set x1 [expr {max($x1, $end)}]
    }
    if {$right > $x1} { lappend blockages [create_blockage -region [list $x1 $y1 $right $y2] -max_density 50] }
}

# GLOBAL PLACEMENT
# Timing-driven, with the port delays against the clock tree still to be built.
global_placement -timing_driven {*}$::env(GLOBAL_PLACE_OPTIONS) -density 0.70

# REGIONS AND BLOCKAGES OFF
# The regions shape global placement alone. Held through the later stages, they kept the clock tree's buffers
# out of the registers that they drive, and the tree piled its leaf buffers along the region edges and in the
# edge channels, where they drew the tile's worst drop at clock cells (run tile-f1). Legalization takes a
# partial blockage as a full one and would empty the south rows, so the blockages go too.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(STAGE_OUTPUT)
