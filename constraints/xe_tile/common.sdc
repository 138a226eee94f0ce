set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# MARGINS
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# A port load stands for the 30 um channel and the two register inputs behind the neighbour's pin.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at this tile's registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ANTENNA BUS
# A bus bit runs from the east register of the tile to the west to the west register of this one.
# Each tile gets half the period less the uncertainty for its side (3.41 ns at 7.27 ns, 2.905 ns
# at 6.25 ns), so the other side and the 30 um channel are charged half a period at the pin, and
# about 0.2 ns of the cycle is left for the channel.
set bus_share [expr {0.5 * $clk_period}]
set_input_delay {*}$clk_edge -max $bus_share [get_ports {bus_in[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {bus_in[*]}]
set_output_delay {*}$clk_edge -max $bus_share [get_ports {bus_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {bus_out[*]}]

# DUMP PORT
# The holding registers of unit 0 sit at the south edge, so the tile keeps 35% of the period for
# its outputs and the top's collector, which gathers four tiles, gets 65%. The top's drain control
# drives dump_shift and keeps 40%, and the tile has 60% to reach the nine holding gates.
set_output_delay {*}$clk_edge -max [expr {0.65 * $clk_period}] [get_ports {dump_usb[*] dump_lsb[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {dump_usb[*] dump_lsb[*]}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports dump_shift]
set_input_delay {*}$clk_edge -min 0.0 [get_ports dump_shift]

# CONFIGURATION RING
# ring_in and ring_out join neighbouring segment registers, half the period on each side.
set_input_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports ring_in]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Shift and update pass through every tile without a register. At the last tile they arrive after
# the top's 50% input budget, the top's gate (5%) and three tiles of 5% each, so the inputs are
# charged 70% and each tile's pass-through gets 5%, which leaves 25% behind the east pins.
set_input_delay {*}$ring_edge -max [expr {0.7 * $ring_period}] [get_ports {ring_shift_in ring_update_in}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_shift_in ring_update_in}]
set_output_delay {*}$ring_edge -max [expr {0.25 * $ring_period}] [get_ports {ring_shift_out ring_update_out}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_shift_out ring_update_out}]

# SCAN
# Chains 0 to 3 run on clk and chain 4 on ring_clk. They pass from tile to tile along the south
# edge, half the period on each side.
set_input_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[4]}]

# RESETS
# Both resets assert without a clock. The bound keeps an assertion within half a clk period of the
# reset synchronizers and the test-mode bypass behind the pins; the timer does not follow the
# synchronizers' clear arcs to the registers behind them. Release is timed at the synchronizers,
# and hold against an unrelated clock edge means nothing here.
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The update request enters clk through a two-flop synchronizer, and the shadow pair map is copied
# only after that synchronizer has seen the request, so both paths are bounded by one clk period
# instead of being timed against an unrelated edge, and their hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
