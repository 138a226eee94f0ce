# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf of the ungated register tree that has room under the
# fanout limit of 8, so that the macro is clocked with the registers of its wrapper.
set block [ord::get_db_block]

proc ::leaf_root {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return {}
        }
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set sinks 0
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr sinks
            if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
    }
    if {$driver eq "" || $flops == 0 || $sinks >= 8} {
        continue
    }
    if {[::leaf_root $net] ne {clk 0}} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    dict set leaves $net [list $x $y]
}

# Where the level times the path from each SRAM's clock pin to its read register in one cycle
# (SRAM_CLOCK_LEAF = read_gate), the pin joins instead the nearest leaf that clocks its own wrapper's
# read gate and has room, so that the macro's clock runs ahead of the read register's by the gate
# and its buffer. The nearest leaf of the register tree stays the choice where no such leaf has room.
set read_gate_leaves [expr {[info exists ::env(SRAM_CLOCK_LEAF)] && $::env(SRAM_CLOCK_LEAF) eq "read_gate"}]

proc ::read_gate_leaf {pin} {
    set name [[$pin getInst] getName]
    set prefix [string range $name 0 [string last . $name]]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {![string equal -length [string length $prefix] $prefix $inst_name]
            || ![string match {u_read_gate.u_cell*} [string range $inst_name [string length $prefix] end]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [::leaf_root $net] ne {clk 0}} {
            continue
        }
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks >= 8} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

foreach entry $::sram_clock_pins {
    lassign $entry pin old_net
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    if {$read_gate_leaves} {
        lassign [::read_gate_leaf $pin] best best_distance
        if {$best ne ""} {
            utl::info FLW 935 [format "clock tree: %s/A_CLK joins its read gate's leaf %s" \
                [[$pin getInst] getName] [$best getName]]
        }
    }
    dict for {net place} [expr {$best eq "" ? $leaves : {}}] {
        set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 932 "clock tree: no leaf left for [[$pin getInst] getName]"
    }
    $pin connect $best
    set leaves [dict remove $leaves $best]
    utl::info FLW 933 [format "clock tree: %s/A_CLK on %s, %.0f um from its driver" \
        [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# TIMING REPAIR BEHIND THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/report_clock.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
