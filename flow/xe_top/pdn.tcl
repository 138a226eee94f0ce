# GLOBAL CONNECTIONS
# The SRAMs' array supply VDDARRAY! joins VDD, as the kit's memories expect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh is TopMetal1 up and TopMetal2 across, with the block's supply pins on TopMetal2, and the
# cells' Metal1 rails are stacked up to TopMetal1. Pairs every 50.4 um give each tile ten pairs and
# each deskew SRAM eight. The ring sits in the 20 um margin, and pdngen cuts the ring and the
# straps at the keep-out's obstructions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -spacing 22.2 -offset 12.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 50.4 -spacing 22.2 -offset 12.6 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 pairs every 20 um cross both the lower VDD! and the upper VDDARRAY! pins of every column.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRID
# The tiles' own Metal5 straps are their supply pins, under the core grid's TopMetal1.
define_pdn_grid -name tile -macro -grid_over_boundary -voltage_domains CORE -cells xe_tile
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
