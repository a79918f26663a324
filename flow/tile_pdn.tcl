# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M5 straps are the tile's supply pins. The top lands its via stacks on them from M8.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
