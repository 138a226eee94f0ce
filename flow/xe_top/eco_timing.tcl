# LOAD
# The routed top with the parasitics that sign-off extracted from it, one set for each corner, so
# that the repair sees the slacks that sign-off reports.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# Each net's pins and their places before the edits, so that the wires of every net that
# changes can be taken out and routed again.
proc ::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [::net_pins $net]
    }
}

# SRAM CLOCK LEAVES
# Each SRAM clock pin hangs on the nearest register leaf with room. Where that leaf is a buffer of
# the smallest sizes more than 200 um from the pin, the wire breaks the clock slew limit at the
# macro and at the leaf's flops, so the buffer is sized up before the repairs.
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set leaf [$iterm getInst]
        lassign [$iterm getAvgXY] found leaf_x leaf_y
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set distance [ord::dbu_to_microns [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]]
        set old_master [[$leaf getMaster] getName]
        if {$distance > 200 && [regexp {^sg13g2_buf_[12]$} $old_master]} {
            replace_cell [get_cells [$leaf getName]] sg13g2_buf_4
            utl::info FLW 954 [format "eco: %s from %s to sg13g2_buf_4 for %s/A_CLK, %.0f um away" \
                [$leaf getName] $old_master [$inst getName] $distance]
        }
    }
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Hold is repaired at every end below the plan's margin (Clocking, Hold margins), not only where
# it fails, so that every rebuild keeps that margin at the fast corner.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# PORT BUFFERS
# Logic repair can fold a port's buffer into a gate, which leaves the port driving logic on a long
# wire. Each switching port that no longer meets a buffer gets one again, next to its pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set core [$block getCoreArea]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
        continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] ne "sg13g2_antennanp"} {
            lappend cells [$master getName]
        }
    }
    if {![llength $cells] || [lsearch -regexp $cells {^sg13g2_(buf|dlygate)}] >= 0} {
        continue
    }
    lassign [[lindex [$bterm getBPins] 0] getBoxes] box
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $place \
        -buffer_name port_buffer -net_name port_net
    utl::info FLW 951 "eco: buffer on port [$bterm getName], which met $cells"
    incr restored
}
utl::info FLW 952 "eco: $restored port buffers restored"

# A restored buffer adds its delay to a path that the repairs above have already judged. Where a
# level sets ECO_REPAIR_AFTER_PORT_BUFFERS, setup and hold are repaired once more after it, with the
# port buffers held, so that the repair cannot fold them into gates again.
if {[info exists ::env(ECO_REPAIR_AFTER_PORT_BUFFERS)] && $restored > 0} {
    set port_buffers [get_cells port_buffer*]
    set_dont_touch $port_buffers
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    unset_dont_touch $port_buffers
}

detailed_placement
check_placement -verbose

# REROUTE
# Every net whose pins changed, or whose cells moved, loses its wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [::net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 953 "eco: $rerouted nets to route again"
global_route -end_incremental

set_routing_layers -signal Metal2-Metal5
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0 \
    -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted nets can break the ratios again, so diodes and routing repeat until they hold.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)
