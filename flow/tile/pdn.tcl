# Tile power grid: M1 and M2 rails under the rows, M5 straps that are the tile's supply pins
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_db $::env(IN_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# One VDD and VSS pair every 2.976 um (62 M5 tracks) keeps the drop along the rails small. The top reaches
# these straps from M6, so nothing of the tile's grid lies above M5.
add_pdn_stripe -grid tile -layer $strap_layer -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]
pdngen

write_db $::env(OUT_DB)
