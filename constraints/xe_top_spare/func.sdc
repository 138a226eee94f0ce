# CLOCKS
# Release 1.4: release 1.2's clock, 137.5 MHz. Every share of the period follows from this clock.
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Functional mode holds scan and test off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/xe_top/common.sdc
