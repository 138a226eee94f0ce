set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_urx [expr {double([$die xMax]) / $dbu}]

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc place_column {pins edge layer start pitch} {
    set position $start
    foreach pin $pins {
        if {$edge eq "west"} {
            place_pin -pin_name $pin -layer $layer -location [list 0 $position] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list $position 0] -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

# WEST EDGE
# Antenna streams, ring, clocks, resets and scan enter here, on Metal3. The antenna pins form one
# group of 27 a lane, lanes 0 to 3 facing the south deskew row and 4 to 7 the north one.
set lane_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend lane_pins {*}[bits ant_tdata [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend lane_pins {*}[bits ant_tuser [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend lane_pins "ant_tvalid\[$lane\]" "ant_tlast\[$lane\]" "ant_tready\[$lane\]"
}
place_column $lane_pins west Metal3 151.20 1.68

# Clocks at the height of the channel under the tiles, where the trunk runs east
set control_pins [list rst_n ring_rst_n test_mode scan_en {*}[bits scan_in 0 4] {*}[bits scan_out 0 4] \
                       ring_in ring_shift ring_update ring_out ring_clk clk]
place_column $control_pins west Metal3 540.54 3.78

# SOUTH EDGE
# The dump stream leaves on Metal4 between the south deskew row and the keep-out, ending 50 um west
# of the keep-out, under the output stage.
set dump_pins [list dump_tready dump_tvalid dump_tlast {*}[bits dump_tuser 0 22] {*}[bits dump_tdata 0 63]]
set dump_pitch 2.88
set dump_start [expr {0.48 * floor(($die_urx - 250.0 - 50.0 - $dump_pitch * ([llength $dump_pins] - 1)) / 0.48)}]
place_column $dump_pins south Metal4 $dump_start $dump_pitch
