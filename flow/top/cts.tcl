source $::env(FLOW_LEVEL)/scenes.tcl
source $::env(FLOW_LEVEL)/timing_report.tcl
source $::env(FLOW_LEVEL)/tile_balance.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The trunks run on M5 and above, at well under the platform's estimate per micron.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own at its pin. Ports on the edge links are left out, because
# their pins have no rows near them.
set tile_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}] }
}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [[$bterm getBBox] yMin] >= $tile_bottom} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin] / double($dbu), 1.0), [[$block getDieArea] xMax] / double($dbu) - 1.0)}]
    set y [expr {max([$box yMin] / double($dbu), 0.5)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    incr buffered
}
puts "ports given a buffer: $buffered"
detailed_placement

# ROOTS
# Each tree starts at its clock_mux at the south edge. The mux cells stay as the RTL places them.
set_dont_touch [get_cells {u_clk_mux.* u_pclk_mux.*}]

# TREES
# One call builds clk, pclk and scan_clk, so in shift mode the short pclk tree gets its delay on the scan_clk side
# of its mux and lands with the clk tree. A tile's insertion delay comes from max_clock_tree_path in its timing
# model, which the tree builder adds at the tile's clock pin. It would ignore set_clock_latency on the pin.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set max_skew 20
set max_slew 55
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
} else {
    clock_tree_synthesis -buf_list $clock_buffers
}
report_cts -out_file $reports/cts.tree.txt

# TILE BALANCE
# The tree builder brings a tile's pin in at the longest clock tree path of the tile's model, while the budgets
# count from midway between its shortest and longest path, so the tile's registers come early.
estimate_parasitics -placement
read_constraints
set tile_views [dict create ss $::env(TILE_SS_LIB) ff $::env(TILE_FF_LIB)]
set balance [balance_tiles $tile_views 8.0]
puts [join $balance \n]

# EDGE LINKS
# Ring and local links run straight from pin to pin through the channels and the north margin, which have no rows.
# A repair buffer on one would sit in the south strip at the end of a long detour, so the repairs leave alone every
# net whose pins all lie above the tiles' south edge.
set links 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set boxes [lmap bterm [$net getBTerms] { $bterm getBBox }]
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    if {[llength $boxes] < 2} continue
    set low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    if {$low < $tile_bottom + $dbu} continue
    $net setDoNotTouch 1
    incr links
}
puts "edge links kept as plain wires: $links"

# NETS UNDER CASE ANALYSIS
# scan_en is timed in shift mode only, where it reaches every scan flop and clock gate through its buffer tree.
# scan_mode is held in both modes, so the timer gives the nets behind it no slew and the repairs pass them by,
# while sign-off measures them all the same. They are repaired once with the case on scan_mode lifted.
set_mode shift
repair_design
set_mode func
unset_case_analysis [get_ports scan_mode]
repair_design

# TIMING REPAIR
# Port delays now count from the mean clock arrival at the port registers. Hold is repaired in both modes at SS
# and FF, with a little margin for routing.
estimate_parasitics -placement
read_constraints
repair_timing -setup
repair_timing -hold -hold_margin 5

# LEGAL PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_constraints
set clock_lines [concat [clock_report $tile_views] $balance [list [buffer_tree scan_en]]]
set slack_lines [slack_report]
foreach {name lines} [list clock $clock_lines slack $slack_lines] {
    set file [open $reports/cts.$name.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
report_design_area

write_db $::env(STAGE_OUTPUT)
