# RING RESET FROM A RING_CLK REGISTER
# Release 1.6's tops drive every tile's ring_rst_n from the top's ring reset register, which changes
# only just after a ring_clk edge (in functional mode; scan takes it from the top's pin). The pin is
# then a ring_clk input like ring_in, with half the ring period on each side, and the recovery and
# removal of the ring reset synchronizer behind it are timed against ring_clk instead of under the
# raw reset's bound. The tile's views for release 1.6 are written from the routed tile's
# constraints with this file read after them; the tile's own layout and sign-off keep the raw bound,
# which is the stricter at the synchronizer.
unset_path_exceptions -from [get_ports ring_rst_n]
source /opt/signoff/sdc.tcl
set ring_period [get_property [get_clocks ring_clk] period]
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_rst_n]
