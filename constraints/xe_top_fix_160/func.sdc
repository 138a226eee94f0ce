# CLOCKS
# Release 1.6's 160 MHz grade: release 1.3's function at clk 6.25 ns. Every share of the period
# follows from this clock.
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Functional mode holds scan and test off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The SRAM read registers take the macros' output one cycle after the macros' clock edge.
set sram_read_cycles 1
# The tiles' ring reset pins take the top's ring reset register.
set tile_ring_reset clocked
source constraints/xe_top/common.sdc
