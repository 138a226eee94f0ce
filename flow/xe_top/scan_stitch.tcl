# SCAN STITCHING
# Chain i runs from scan_in[i] through chain i of u_tile0 to u_tile3, as in the RTL, and on from
# u_tile3/scan_out[i] through a share of the top's own flops to scan_out[i]. So every tile pin
# keeps the net that the RTL gives it, and only the scan_out ports are driven otherwise. Chains 0
# to 3 share the clk flops, cut into four bands of equal flop count from south to north, and chain
# 4 takes the ring_clk flops. Each chain sweeps its band in columns from east to west, so that it
# starts near the east end of the tile row, where u_tile3's scan outputs lie, and ends near the
# west-edge scan ports. A flop whose output feeds nothing but the next flop's data pin (a
# synchronizer's first stage) stays directly ahead of that flop, so that no chain taps or ends on
# it.
set block [ord::get_db_block]
set clk_chains 4
set column_width 40.0

proc ::stitch_clock_root {iterm} {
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
            utl::error FLW 921 "scan stitch: [[$iterm getInst] getName] has an undriven clock"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 922 "scan stitch: the clock of [[$iterm getInst] getName] comes from $master"
        }
    }
}

proc ::stitch_center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orders units in columns from east to west; the first column runs north to south, and each next
# one turns.
proc ::stitch_order {units positions column_width} {
    set entries {}
    foreach unit $units {
        lassign [dict get $positions $unit] x y
        set column [expr {int(floor($x / $column_width))}]
        lappend entries [list $column $y $unit]
    }
    set columns [lsort -integer -decreasing -unique [lmap entry $entries {lindex $entry 0}]]
    set ordered {}
    set south_first 0
    foreach column $columns {
        set here [lsearch -all -inline -integer -index 0 $entries $column]
        set here [lsort -real -index 1 {*}[expr {$south_first ? {} : {-decreasing}}] $here]
        foreach entry $here {
            lappend ordered [lindex $entry 2]
        }
        set south_first [expr {!$south_first}]
    }
    return $ordered
}

# FLOPS BY CLOCK
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domain $inst [::stitch_clock_root [$inst findITerm CLK]]
    }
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
set kept 0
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
    dict set positions $key [::stitch_center [lindex $unit 0]]
    dict lappend units [dict get $domain $flop] $key
    if {[llength $unit] > 1} {
        incr kept
    }
}
set counted 0
dict for {key unit} $members {
    incr counted [llength $unit]
}
if {$counted != [llength $flops]} {
    utl::error FLW 923 "scan stitch: $counted of [llength $flops] flops in units (a loop of single loads)"
}
foreach clock [dict keys $units] {
    if {$clock ni {clk ring_clk}} {
        utl::error FLW 924 "scan stitch: flops on an unknown clock $clock"
    }
}
utl::info FLW 925 "scan stitch: $kept synchronizer chains kept whole"

# CHAINS
set clk_units [lsort -real -index 0 [lmap unit [dict get $units clk] {
    list [lindex [dict get $positions $unit] 1] $unit
}]]
set clk_flops 0
foreach unit [dict get $units clk] {
    incr clk_flops [llength [dict get $members $unit]]
}
set bands [lrepeat $clk_chains {}]
set taken 0
foreach entry $clk_units {
    set unit [lindex $entry 1]
    set band [expr {min($clk_chains - 1, $taken * $clk_chains / $clk_flops)}]
    lset bands $band [concat [lindex $bands $band] [list $unit]]
    incr taken [llength [dict get $members $unit]]
}
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
    lappend chains [::stitch_order [lindex $bands $index] $positions $column_width]
}
lappend chains [::stitch_order [dict get $units ring_clk] $positions $column_width]

# STITCH
set tile [$block findInst u_tile3]
if {$tile eq "NULL"} {
    utl::error FLW 927 "scan stitch: no u_tile3"
}
set index 0
foreach chain $chains {
    set ordered [concat {*}[lmap unit $chain {dict get $members $unit}]]

    # The RTL joins u_tile3's scan output to the port, here through the cells that port buffering
    # put in between. The tile's output gets a net of its own into the first of the top's flops,
    # and the last of them drives every load that the tile's output drove.
    set tile_output [$tile findITerm "scan_out\[$index\]"]
    set port_net [$tile_output getNet]
    if {[llength [$port_net getBTerms]] != 0} {
        utl::error FLW 928 "scan stitch: u_tile3/scan_out\[$index\] drives the port without a buffer"
    }
    set loads [lsearch -all -inline -not -exact [$port_net getITerms] $tile_output]
    if {![llength $loads]} {
        utl::error FLW 929 "scan stitch: u_tile3/scan_out\[$index\] drives nothing"
    }
    $tile_output disconnect
    set previous [odb::dbNet_create $block "scan_chain_${index}_tiles"]
    $tile_output connect $previous
    foreach flop $ordered {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    foreach load $loads {
        $load disconnect
        $load connect $previous
    }
    odb::dbNet_destroy $port_net

    set length 0.0
    set last [::stitch_center [lindex $ordered 0]]
    foreach flop [lrange $ordered 1 end] {
        set here [::stitch_center $flop]
        set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }
    utl::info FLW 926 [format "scan stitch: chain %d on %s, %d flops, %.0f um from first to last flop" \
        $index [dict get $domain [lindex $ordered 0]] [llength $ordered] $length]
    incr index
}
