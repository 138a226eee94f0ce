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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ANTENNA STREAMS
set antenna_inputs [get_ports {ant_tdata[*] ant_tuser[*] ant_tvalid[*] ant_tlast[*]}]
set_input_delay {*}$clk_edge -max 2.9 $antenna_inputs
set_input_delay {*}$clk_edge -min 0.0 $antenna_inputs
set_output_delay {*}$clk_edge -max 3.3 [get_ports {ant_tready[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {ant_tready[*]}]

# DUMP STREAM
set dump_outputs [get_ports {dump_tdata[*] dump_tuser[*] dump_tvalid dump_tlast}]
set_output_delay {*}$clk_edge -max 3.3 $dump_outputs
set_output_delay {*}$clk_edge -min 0.0 $dump_outputs
set_input_delay {*}$clk_edge -max 2.9 [get_ports dump_tready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports dump_tready]

# CONFIGURATION RING
set_input_delay {*}$ring_edge -max 20.0 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# SCAN
# Chains 0 to 3 run on clk and chain 4 on ring_clk. Half the period is left outside on each side.
set_input_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[4]}]

# SRAM READS
# Each wrapper's read register takes the macro's output at the edge after the macro's read, so the
# path from the macro's clock pin to it is a one-cycle path. Release 1.6's levels set
# sram_read_cycles to 1 and time it so. Releases 1.1 to 1.5 were laid out and signed off with a
# two-cycle path here, which their circuit does not have (release notes, known limits), and their
# levels keep it so that they rebuild as released. Only the SRAM macros have a pin named A_CLK.
if {![info exists sram_read_cycles]} {
    set sram_read_cycles 2
}
if {$sram_read_cycles == 2} {
    set sram_clock_pins [get_pins -hierarchical */A_CLK]
    set_multicycle_path 2 -setup -from $sram_clock_pins
    set_multicycle_path 1 -hold -from $sram_clock_pins
}

# RESETS
# Both resets assert without a clock. The bound keeps an assertion within half a clk period of the
# tile pins, the reset synchronizers and the test-mode bypass behind the pins; the timer does not
# follow the synchronizers' clear arcs to the registers behind them. Release is timed at the
# synchronizers, and hold against an unrelated clock edge means nothing here.
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Each tile synchronizes both resets itself, so its reset pins take them raw, under the same bound.
# Release 1.6's levels set tile_ring_reset to clocked: there the tiles' ring_rst_n pins take the
# top's ring reset register, which changes only just after a ring_clk edge, so the path from that
# register to the tiles' ring reset synchronizers is an ordinary ring_clk path, timed for recovery
# and removal in one ring period like any other. Releases 1.1 to 1.5 drive those pins from the
# top's pin and keep the bound.
if {![info exists tile_ring_reset]} {
    set tile_ring_reset raw
}
if {$tile_ring_reset eq "clocked"} {
    set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -to [get_pins {u_tile*/rst_n}]
} else {
    set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -to [get_pins {u_tile*/rst_n u_tile*/ring_rst_n}]
}

# CLOCK CROSSINGS
# Every signal between clk and ring_clk passes a two-flop synchronizer, or is a word that is read
# only after a synchronized flag has settled (the pair map and configuration shadows), so each
# direction is bounded by one clk period instead of being timed against an unrelated edge, and
# its hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
