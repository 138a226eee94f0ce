# SCAN CHAIN TRACE
# Follows each chain from scan_in[i] through the scan data pins to scan_out[i], through any
# buffers that repair put on the way, and fails on a break, a branch, a mixed clock, a flop that
# no chain reaches or a chain that ends on a flop whose output feeds only the next flop.
foreach lef $::env(LEF) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set chains 5

proc ::scan_trace_root {iterm} {
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "none"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Scan data pins and scan outputs that a net reaches through buffers, delay cells and inverters,
# each with the count of inverters on the way
proc ::scan_trace_next {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate[0-9a-z]*)_} $master]} {
            lappend found {*}[::scan_trace_next [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend found {*}[::scan_trace_next [[$inst findITerm Y] getNet] [expr {$inverted + 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inverted]
        }
    }
    return $found
}

# A flop whose output, the chain aside, feeds one flop's data pin alone (a synchronizer stage)
proc ::scan_trace_feeds_one_flop {flop} {
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"
                || [regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend loads $iterm
    }
    return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}

set out [open $::env(REPORT) w]
set stitched 0
set failures {}
for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set next [::scan_trace_next [$port getNet]]
    set count 0
    set clocks {}
    set last ""
    while {1} {
        if {[llength $next] != 1} {
            lappend failures "chain $index breaks or branches after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] next inverted
        if {$inverted % 2} {
            lappend failures "chain $index inverts ahead of [expr {[string match scan_out* $next] ? $next : [$next getName]}]"
        }
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$index\]"} {
                lappend failures "chain $index ends at $next"
            }
            break
        }
        set last $next
        incr count
        dict incr clocks [::scan_trace_root [$last findITerm CLK]]
        set next [::scan_trace_next [[$last findITerm Q] getNet]]
    }
    if {[dict size $clocks] != 1} {
        lappend failures "chain $index mixes clocks: $clocks"
    }
    if {$last ne "" && [::scan_trace_feeds_one_flop $last]} {
        lappend failures "chain $index ends on [$last getName], which feeds a flop alone"
    }
    incr stitched $count
    puts $out [format "chain %d: %d flops on %s" $index $count [join [dict keys $clocks] {, }]]
}
if {$stitched != $flops} {
    lappend failures "$stitched of $flops scan flops lie on a chain"
}
foreach failure $failures {
    puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "scan chains: FAIL" : "scan chains: PASS, $stitched of $flops flops"}]
close $out
if {[llength $failures]} {
    error "scan chains: [join $failures {; }]"
}
