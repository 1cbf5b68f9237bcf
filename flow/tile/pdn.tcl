# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The tile's supply pins are its M6 straps, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# DENSER STRAPS IN THE MIDDLE
# The crossbar and most of the input buffers' clock gates, which draw the worst current of the power virus, are
# placed in the middle half of the core in both directions. One more pair of straps on M5 and M6 runs between each
# two pairs there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set middle_x [expr {ceil(0.25 * $width / $pitch) * $pitch}]
set middle_y [expr {ceil(0.25 * $height / $pitch) * $pitch}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr {$middle_x + 0.3 + $pitch / 2}] -number_of_straps [expr {int(0.5 * $width / $pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
    -offset [expr {$middle_y + 0.513 + $pitch / 2}] -number_of_straps [expr {int(0.5 * $height / $pitch)}]

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
