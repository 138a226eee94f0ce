# SCAN STITCHING
# Chains 0 to 3 take the clk flops and chain 4 the ring_clk flops. Each clk chain takes a vertical
# stripe of the tile with an equal share of the flops, climbs its west half and returns down its
# east half, so that it starts and ends at the south edge next to its ports. A flop whose output
# feeds nothing but the next flop's data pin (a synchronizer's first stage) is kept directly ahead
# of that flop, so that no chain taps or ends on it.
set db [ord::get_db]
set block [ord::get_db_block]
set clk_chains 4
set band_height 25.0
set port_buffer [$db findMaster sg13g2_buf_2]

proc ::scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan stitch: [[$iterm getInst] getName] has an undriven clock"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan stitch: clock of [[$iterm getInst] getName] comes from $master"
        }
    }
}

proc ::scan_center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Removes a port's old driver, and the ties and buffers behind it that drive nothing else.
proc ::scan_sweep {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            ::scan_sweep $input
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# Orders units along a U: up the west half of their box, down the east half, in bands that
# alternate direction.
proc ::scan_order {units positions band_height} {
    set xs [lsort -real [lmap unit $units {lindex [dict get $positions $unit] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $units {
        lassign [dict get $positions $unit] x y
        set band [expr {int(floor($y / $band_height))}]
        if {$x < $middle} {
            set along [expr {$band % 2 ? -$x : $x}]
            lappend west [list $band $along $unit]
        } else {
            set along [expr {$band % 2 ? $x : -$x}]
            lappend east [list [expr {-$band}] $along $unit]
        }
    }
    set ordered {}
    foreach half [list $west $east] {
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# FLOPS BY CLOCK
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    dict set domain $inst [::scan_clock_root [$inst findITerm CLK]]
}

# SYNCHRONIZER STAGES
set next {}
set follows {}
foreach flop $flops {
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[$iterm getInst] eq $flop && [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        lappend loads $iterm
    }
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set target [$load getInst]
        if {[dict exists $domain $target] && [[$load getMTerm] getName] eq "D"
                && [dict get $domain $target] eq [dict get $domain $flop]} {
            dict set next $flop $target
            dict set follows $target $flop
        }
    }
}

set units {}
set members {}
set positions {}
foreach flop $flops {
    if {[dict exists $follows $flop]} {
        continue
    }
    set unit [list $flop]
    while {[dict exists $next [lindex $unit end]]} {
        lappend unit [dict get $next [lindex $unit end]]
    }
    set key [[lindex $unit 0] getName]
    dict set members $key $unit
    dict set positions $key [::scan_center [lindex $unit 0]]
    dict lappend units [dict get $domain $flop] $key
    if {[llength $unit] > 1} {
        puts "Scan stitch: kept together [join [lmap inst $unit {$inst getName}] { -> }]"
    }
}
set counted 0
dict for {key unit} $members {
    incr counted [llength $unit]
}
if {$counted != [llength $flops]} {
    error "scan stitch: $counted of [llength $flops] flops in units (a loop of single loads)"
}
foreach clock [dict keys $units] {
    if {$clock ni {clk ring_clk}} {
        error "scan stitch: flops on an unknown clock $clock"
    }
}

# CHAINS
# The clk units are cut into stripes of equal flop count, west to east.
set clk_units [lsort -real -index 0 [lmap unit [dict get $units clk] {
    list [lindex [dict get $positions $unit] 0] $unit
}]]
set clk_flops [expr {[llength $flops] - [llength [concat {*}[lmap unit [dict get $units ring_clk] {dict get $members $unit}]]]}]
set stripes [lrepeat $clk_chains {}]
set taken 0
foreach entry $clk_units {
    set unit [lindex $entry 1]
    set stripe [expr {min($clk_chains - 1, $taken * $clk_chains / $clk_flops)}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $unit]]
    incr taken [llength [dict get $members $unit]]
}
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
    lappend chains [::scan_order [lindex $stripes $index] $positions $band_height]
}
lappend chains [::scan_order [dict get $units ring_clk] $positions $band_height]

# STITCH
set core [$block getCoreArea]
set index 0
foreach chain $chains {
    set ordered [concat {*}[lmap unit $chain {dict get $members $unit}]]

    # Scan input buffer
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$buffer findITerm X] connect $previous
    lassign [$in_port getFirstPinLocation] status pin_x pin_y
    $buffer setLocation $pin_x [$core yMin]
    $buffer setPlacementStatus PLACED

    foreach flop $ordered {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # Scan output buffer, in place of the RTL's constant
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set old [$iterm getInst]
        $iterm disconnect
        foreach input [$old getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set stale [$input getNet]
                $input disconnect
                ::scan_sweep $stale
            }
        }
        odb::dbInst_destroy $old
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [$out_port getFirstPinLocation] status pin_x pin_y
    $buffer setLocation $pin_x [$core yMin]
    $buffer setPlacementStatus PLACED

    set length 0.0
    set last [::scan_center [lindex $ordered 0]]
    foreach flop [lrange $ordered 1 end] {
        set here [::scan_center $flop]
        set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }
    puts [format "Scan stitch: chain %d on %s, %d flops, %.0f um from first to last flop" $index \
        [dict get $domain [lindex $ordered 0]] [llength $ordered] $length]
    incr index
}
