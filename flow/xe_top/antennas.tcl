# ANTENNA REPAIR
# Diodes go in on the global routes with a margin under the kit's ratios, because the detailed
# routes differ a little from them.
repair_antennas -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
