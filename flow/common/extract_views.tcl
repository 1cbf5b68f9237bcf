source [file dirname [info script]]/read_layout.tcl

# VIA RESISTANCE
# The extractor takes a cut's resistance from its layer, so the platform's RC settings for the cut layers, in kilohms
# there, are written onto the layers in ohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $settings]
close $settings
set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+([0-9.eE+-]+)} $text]
if {![llength $cuts]} { error "no via resistance in the platform's RC settings" }
foreach {line layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# EXTRACTION
# ASAP7 has one set of extraction rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
