# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Metal1 and Metal5 both run horizontally, so vertical Metal4 straps carry the supply between them
# and stack down to every rail that they cross. The Metal5 straps are the tile's supply pins, and
# the top's vertical TopMetal1 straps land on them. A pair of Metal4 straps every 50.4 um takes
# about 9% of the Metal4 tracks (see the routing layer adjustment).
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.80 -spacing 2.04 -pitch 50.40 -offset 23.04
add_pdn_stripe -grid tile -layer Metal5 -width 2.20 -spacing 2.00 -pitch 75.60 -offset 35.70
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
