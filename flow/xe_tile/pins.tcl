# PIN PLACEMENT
# Ports are found by name in the netlist and placed on fixed offsets, so that the same offsets hold
# for every copy of the tile and neighbours connect straight across the channel.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[ord::dbu_to_microns [$die dx]]}]
set die_height [expr {[ord::dbu_to_microns [$die dy]]}]

# Ports of a bus, lowest index first, so that the order does not depend on the netlist.
proc bus_ports {block name} {
    set found {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index]} {
            lappend found [list $index $port]
        }
    }
    if {![llength $found]} {
        error "pins: no port named $name"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc ports_of {block names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[bus_ports $block $name]
    }
    return $ports
}

# WEST AND EAST EDGES
# The bus and the ring enter in the lower fifth of the west edge, next to the top's logic, and leave
# at the same heights on the east edge. Pins stand 2.1 um (five tracks) apart on Metal3.
set west [ports_of $block {bus_in ring_in ring_shift_in ring_update_in}]
set east [ports_of $block {bus_out ring_out ring_shift_out ring_update_out}]
set side_pitch 2.10
set side_start 16.80
if {[llength $west] != [llength $east]} {
    error "pins: [llength $west] west ports against [llength $east] east ports"
}
if {$side_start + [llength $west] * $side_pitch > $die_height / 5.0} {
    error "pins: the bus does not fit in the lower fifth of the west edge"
}
foreach west_port $west east_port $east {
    set y [expr {$side_start + [lsearch -exact $west $west_port] * $side_pitch}]
    place_pin -pin_name $west_port -layer Metal3 -location [list 0.0 $y] -pin_size {0.80 0.20} -force_to_die_boundary
    place_pin -pin_name $east_port -layer Metal3 -location [list $die_width $y] -pin_size {0.80 0.20} -force_to_die_boundary
}

# SOUTH EDGE
# Clocks sit at the middle of the south edge, under the clock tree's root, with the dump port on
# either side of them. Pins stand 4.8 um (ten tracks) apart on Metal2.
set south [ports_of $block {
    scan_in scan_en test_mode rst_n ring_rst_n dump_usb ring_clk clk dump_shift dump_lsb scan_out
}]
set south_pitch 4.80
set clock_at [lsearch -exact $south clk]
set south_start [expr {round(($die_width / 2.0 - $clock_at * $south_pitch) / 0.48) * 0.48}]
if {$south_start < 10.0 || $south_start + [llength $south] * $south_pitch > $die_width - 10.0} {
    error "pins: the south edge is too short for [llength $south] pins"
}
foreach port $south {
    set x [expr {$south_start + [lsearch -exact $south $port] * $south_pitch}]
    place_pin -pin_name $port -layer Metal2 -location [list $x 0.0] -pin_size {0.20 0.80} -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}
