# The ring clock is never defined, so the ring's registers have no clock.
create_clock -name clk -period 7.27 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
