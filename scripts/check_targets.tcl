foreach lef $::env(LEF) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_def $::env(DEF)
set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc result {status name figure} {
    puts [format "%-5s %-9s %-26s %s" $status $::level $name $figure]
    if {$status eq "FAIL"} {
        incr ::failures
    }
}

proc check {ok name figure} {
    result [expr {$ok ? "PASS" : "FAIL"}] $name $figure
}

proc listed {items {most 6}} {
    set shown [lrange $items 0 [expr {$most - 1}]]
    if {[llength $items] > $most} {
        lappend shown "and [expr {[llength $items] - $most}] more"
    }
    return [join $shown {, }]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Routed segments of a net as {layer x1 y1 x2 y2}, in database units. Vias and patches lie on the
# points of their path, which the segments already cover.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
            set layer [$decoder getLayer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {![llength $last]} {
                set last [list $x $y]
            }
            lassign $last x0 y0
            lappend segments [list [$layer getName] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
            set last [list $x $y]
        }
    }
    return $segments
}

# Edge of the die that a port's pins touch
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die $::die
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {![llength [$bterm getBPins]]} {
        return unplaced
    }
    if {![llength $edges]} {
        return inside
    }
    return [expr {[llength $edges] == 1 ? [lindex $edges 0] : [join [concat corner $edges] -]}]
}

# Signal ports whose name is one of the given names or a bit of it
proc ports_named {names} {
    set found {}
    foreach bterm [$::block getBTerms] {
        regsub {\[[0-9]+\]$} [$bterm getName] {} base
        if {$base in $names} {
            lappend found $bterm
        }
    }
    return $found
}

proc check_sides {sides} {
    set placed {}
    dict for {side names} $sides {
        set wrong {}
        set ports [ports_named $names]
        foreach bterm $ports {
            dict set placed [$bterm getName] 1
            if {[edge_of $bterm] ne $side} {
                lappend wrong "[$bterm getName] ([edge_of $bterm])"
            }
        }
        check [expr {[llength $ports] && ![llength $wrong]}] "pins $side" \
            [expr {[llength $wrong] ? "[llength $wrong] of [llength $ports] elsewhere: [listed $wrong]" : "[llength $ports] pins"}]
    }
    set stray {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            lappend stray "[$bterm getName] ([edge_of $bterm])"
        }
    }
    check [expr {![llength $stray]}] "pins on no planned side" [expr {[llength $stray] ? [listed $stray] : "none"}]
}

# ROUTING LAYERS
# The flow's setting is read from the level's configuration, and any routed wire above it fails.
set config [open $::env(CONFIG)]
set max_layer ""
foreach line [split [read $config] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
set wanted_layer [dict get {xe_tile Metal4 xe_top Metal5} $level]
set above {}
set top_level [[[ord::get_db_tech] findLayer $wanted_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach segment [wire_segments $net] {
        if {[[[ord::get_db_tech] findLayer [lindex $segment 0]] getRoutingLevel] > $top_level} {
            lappend above [$net getName]
            break
        }
    }
}
check [expr {$max_layer eq $wanted_layer && ![llength $above]}] "routing layers" \
    "MAX_ROUTING_LAYER $max_layer (planned $wanted_layer), [llength $above] nets above it[expr {[llength $above] ? ": [listed $above]" : ""}]"

# SCAN
# Every edge-triggered register is a scan flop: it has the kit's scan data and enable pins.
set flops {}
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    } else {
        lappend flops $inst
    }
}
check [expr {[llength $flops] && ![llength $plain]}] "every flop a scan flop" \
    "[llength $flops] scan flops, [llength $plain] others[expr {[llength $plain] ? ": [listed $plain]" : ""}]"

# A chain runs from scan_in[i] through SCD and Q of each flop, and through buffers, inverters and
# (at the top) the tiles' own chain i, to scan_out[i]. A flop whose SCD reads its own Q is not on
# a chain yet.
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc next_on_chain {net {depth 0}} {
    set passes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return [list flop $inst [output_nets $inst]]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            set out [$inst findITerm "scan_out\[$index\]"]
            return [list block $inst [expr {$out eq "NULL" ? {} : [list [$out getNet]]}]]
        }
        if {[regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} {
            lappend passes $inst
        }
    }

    # A buffer or inverter is on the chain only where it leads on to a scan input or a scan output;
    # the others carry the flop's function.
    if {$depth < 16} {
        foreach inst $passes {
            set outputs [output_nets $inst]
            foreach output $outputs {
                if {[ends_at_port $output] ne "" || [llength [next_on_chain $output [expr {$depth + 1}]]]} {
                    return [list pass $inst $outputs]
                }
            }
        }
    }
    return {}
}

# Clock port behind a flop, looking back through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} {
            return [[$driver getMaster] getName]
        }
        set net [[$driver findITerm $input] getNet]
    }
    return none
}

proc ends_at_port {net} {
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            return $index
        }
    }
    return ""
}

# Driver of a net, looking back through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dly)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set self_fed 0
foreach inst $flops {
    set scan_data [[$inst findITerm SCD] getNet]
    if {$scan_data ne "NULL" && [source_of $scan_data] eq $inst} {
        incr self_fed
    }
}

set chains {}
set on_chain {}
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set seen {}
    set clocks {}
    while {[set end [ends_at_port $net]] eq "" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set step [next_on_chain $net]
        if {![llength $step]} {
            break
        }
        lassign $step kind inst nets
        if {$kind eq "flop"} {
            incr length
            dict incr on_chain [$inst getName]
            dict set clocks [clock_root $inst] 1
        }
        if {$kind eq "block"} {
            incr length 1000000
        }
        # The chain goes on where some output feeds another SCD, a block or a port.
        set next [lindex $nets 0]
        foreach candidate $nets {
            if {[ends_at_port $candidate] ne "" || [llength [next_on_chain $candidate]]} {
                set next $candidate
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {[dict size $clocks] > 1} {
        lappend chain_faults "chain $index mixes [join [dict keys $clocks] { and }]"
    }
    if {$end eq $index && $length > 0} {
        dict set chains $index $length
    } elseif {$length > 0} {
        lappend chain_faults "scan_in\[$index\] stops after $length flops"
    }
}

set expected_chains 5
set twice [llength [lsearch -all -inline -exact [dict values $on_chain] 2]]
if {![dict size $chains] && ![llength $chain_faults] && $self_fed == [llength $flops]} {
    set reason "chains not stitched yet: each of the [llength $flops] scan flops reads its own output"
    if {[info exists ::env(CI_REQUIRE_CHAINS)] && $::env(CI_REQUIRE_CHAINS)} {
        result FAIL "scan chains" $reason
    } else {
        result SKIP "scan chains" "$reason (CI_REQUIRE_CHAINS=1 makes this a failure)"
    }
} else {
    set lengths [lmap {index length} $chains {
        expr {$length >= 1000000 ? "$index: [expr {$length % 1000000}] flops and [expr {$length / 1000000}] tiles" : "$index: $length"}
    }]
    set off [expr {[llength $flops] + [llength $plain] - [dict size $on_chain]}]
    check [expr {[dict size $chains] == $expected_chains && $off == 0 && !$twice && ![llength $chain_faults]}] "scan chains" \
        "[dict size $chains] of $expected_chains chains ([join $lengths {, }]), $off flops on none[expr {[llength $chain_faults] ? ", [listed $chain_faults]" : ""}]"
}

# TILE
if {$level eq "xe_tile"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }

    # Utilization is planned at 58% for the finished tile. A placed tile is projected by the growth
    # from placement to the routed tile that the clock tree and timing repair gave in run
    # xe_tile-route-01, 283,823 to 293,795 um2 of cells (1.035), and a finished one
    # (UTILIZATION_GROWTH=1) is held to 58% as it is. The band of 3 points covers the spread between
    # netlists of one RTL (1.4 points between the synthesis goals) and the whole rows and sites of
    # the outline.
    set growth [expr {[info exists ::env(UTILIZATION_GROWTH)] ? $::env(UTILIZATION_GROWTH) : 1.035}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set projected [expr {$utilization * $growth}]
    check [expr {abs($projected - 58.0) <= 3.0}] "utilization" \
        [format "%.1f%% placed (%.0f um2 of cells in %.0f um2 of core), %.1f%% with %.3f for the tree and repair, target 58 +- 3" \
            $utilization $cell_area $core_area $projected $growth]

    # The outline is set on whole rows (3.78 um) and sites (0.48 um), which moves the ratio by far
    # less than the 2% allowed.
    set aspect [expr {double([$die dy]) / [$die dx]}]
    check [expr {abs($aspect - 2.0) <= 0.04}] "aspect" \
        [format "%.2f x %.2f um, height / width %.3f, target 2 +- 0.04" [um [$die dx]] [um [$die dy]] $aspect]

    check_sides {
        west {bus_in ring_in ring_shift_in ring_update_in}
        east {bus_out ring_out ring_shift_out ring_update_out}
        south {clk ring_clk rst_n ring_rst_n dump_shift dump_usb dump_lsb scan_en test_mode scan_in scan_out}
    }

    # Each east pin sits at the height of its west twin, in the lower fifth of the edge.
    set twins {ring_in ring_out ring_shift_in ring_shift_out ring_update_in ring_update_out}
    for {set bit 0} {$bit < 84} {incr bit} {
        lappend twins "bus_in\[$bit\]" "bus_out\[$bit\]"
    }
    set moved {}
    set high {}
    set fifth [expr {[$die yMin] + [$die dy] / 5.0}]
    foreach {west east} $twins {
        set west_term [$block findBTerm $west]
        set east_term [$block findBTerm $east]
        if {$west_term eq "NULL" || $east_term eq "NULL"} {
            lappend moved "$west or $east missing"
            continue
        }
        set west_box [$west_term getBBox]
        set east_box [$east_term getBBox]
        if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
            lappend moved [format "%s at %.2f, %s at %.2f" $west [um [$west_box yCenter]] $east [um [$east_box yCenter]]]
        }
        if {[$west_box yMax] > $fifth || [$east_box yMax] > $fifth} {
            lappend high $west
        }
    }
    check [expr {![llength $moved]}] "east twins level" \
        [expr {[llength $moved] ? "[llength $moved] of [expr {[llength $twins] / 2}] pairs apart: [listed $moved 3]" : "[expr {[llength $twins] / 2}] pairs at equal heights"}]
    check [expr {![llength $high]}] "bus in lower fifth" \
        [format "%d pairs above %.2f um%s" [llength $high] [um $fifth] [expr {[llength $high] ? ": [listed $high]" : ""}]]
}

# TOP
if {$level eq "xe_top"} {
    check_sides {
        west {ant_tdata ant_tuser ant_tvalid ant_tlast ant_tready ring_in ring_shift ring_update ring_out
              clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in scan_out}
        south {dump_tdata dump_tuser dump_tvalid dump_tlast dump_tready}
    }

    # Nothing of the design lies in the 250 x 250 um corner: no cell, macro, pin, strap or wire.
    set x1 [expr {[$die xMax] - 250 * $dbu}]
    set y1 [$die yMin]
    set x2 [$die xMax]
    set y2 [expr {[$die yMin] + 250 * $dbu}]
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            lappend inside "instance [$inst getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box $x1 $y1 $x2 $y2]} {
                    lappend inside "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $x1 $y1 $x2 $y2]} {
                    lappend inside "strap of [$net getName]"
                    break
                }
            }
        }
        foreach segment [wire_segments $net] {
            lassign $segment layer sx1 sy1 sx2 sy2
            if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
                lappend inside "wire of [$net getName]"
                break
            }
        }
    }
    check [expr {![llength $inside]}] "keep-out empty" \
        [expr {[llength $inside] ? "[llength $inside] inside: [listed $inside]" : "nothing in the south-east 250 x 250 um"}]

    # Deskew SRAM n is the n-th 256x32 under u_front in natural order. Rows 0 to 3 are flipped to
    # face north, 4 to 7 face south, and both dump buffers face north.
    proc macros_of {master_name pattern} {
        set found {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend found [list [$inst getName] $inst]
            }
        }
        return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
    }
    set planned {}
    foreach sram [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist u_front*] orientation {MX MX MX MX R0 R0 R0 R0} {
        lappend planned $sram $orientation
    }
    foreach sram [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist u_dump_*] {
        lappend planned $sram MX
    }
    set turned {}
    foreach {sram orientation} $planned {
        if {$sram eq "" || $orientation eq ""} {
            lappend turned "SRAM count"
        } elseif {[$sram getOrient] ne $orientation} {
            lappend turned "[$sram getName] [$sram getOrient], not $orientation"
        }
    }
    check [expr {[llength $planned] == 20 && ![llength $turned]}] "SRAM orientation" \
        [expr {[llength $turned] ? [listed $turned 3] : "[expr {[llength $planned] / 2}] SRAMs, pins facing their logic"}]

    # Channels between neighbouring tiles, west to east
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "xe_tile"} {
            lappend tiles [list [[$inst getBBox] xMin] $inst]
        }
    }
    set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
    set channels {}
    for {set i 1} {$i < [llength $tiles]} {incr i} {
        lappend channels [um [expr {[[[lindex $tiles $i] getBBox] xMin] - [[[lindex $tiles [expr {$i - 1}]] getBBox] xMax]}]]
    }
    set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
    check [expr {[llength $tiles] == 4 && $widest <= 30.0}] "tile channels" \
        "[llength $tiles] tiles, channels [join [lmap width $channels {format %.2f $width}] {, }] um, at most 30"
}

if {$failures} {
    puts "$failures target checks failed"
    exit 1
}
