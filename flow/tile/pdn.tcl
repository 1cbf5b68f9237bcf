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

# M5 AT HALF PITCH OVER THE WHOLE CORE
# The rails reach M5 only through single-cut stacks where an M5 strap crosses them, and that stretch, not M6, sets a
# cell's drop. The clock tree's leaf buffers, which draw the largest current of any cell under the power virus, sit
# beside their registers all over the core, so every column gets a strap pair each 2.7 um.
set pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# DENSER M6 ALONG THE SOUTH EDGE
# The buffers of the express and control ports fill the southern rows and draw two to three times the tile's mean
# current density there, so the straps of the southern 11 um are doubled.
set south_straps 2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
    -offset [expr {0.513 + $pitch / 2}] -number_of_straps $south_straps

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
