proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set sources [setting SYNTH_SOURCES]
set sdc [setting SYNTH_SDC]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 1]

# LIBRARIES
set lib_dir [setting LIB_DIR]
set corner [setting SYNTH_CORNER SS]
foreach flavor {L R SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
        if {![llength $found]} { error "no $group ${flavor}VT $corner library in $lib_dir" }
        read_liberty [lindex $found 0]
    }
}
foreach view [setting SYNTH_BLOCK_LIBERTY] { read_liberty $view }

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and the asynchronous flop and the latches have none either.
# SLVT stays out of the sequential cells, which hold a quarter of the tile.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF* *DFF*_SL}
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# REGISTERS
# Registers keep their names and polarity, so that the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] { lappend options -blackbox $box }
foreach folder [setting SYNTH_INCLUDES] { lappend options -include $folder }
read_rtl {*}$options {*}$sources
link_design

# Clock gates and pin select cells that the RTL places stay, also one whose enable turns out constant.
set gates [get_cells -filter "ref_name =~ ICG* || ref_name == AO21x2_ASAP7_75t_R || ref_name == AOI21x1_ASAP7_75t_R"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the tree's latency must not be charged to port paths.
set_clock_latency 0 [all_clocks]

# BUILD
set build [list -effort [setting SYNTH_EFFORT high]]
set stages [setting SYNTH_STAGES]
if {$stages ne ""} { lappend build -stages $stages }
synthesize {*}$build

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_register_record $reports/synth_registers.tsv

# SLVT SHARE
set cells [get_cells -filter "is_hierarchical == false"]
set slvt [get_cells -filter "ref_name =~ *_SL"]
set share [expr {[llength $slvt] / double(max(1, [llength $cells]))}]
set limit [setting SYNTH_SLVT_LIMIT 0.25]
puts [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" [expr {100 * $share}] [llength $cells] [expr {100 * $limit}]]
if {$share > $limit} { error "SLVT share over the limit: raise SYNTH_LEAK_PRICE" }

write_netlist $netlist
