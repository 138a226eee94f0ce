# SETTINGS
# The level's placement hook sets these before it sources this file.
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
foreach setting {spare_clusters spare_unit_depth spare_avoid spare_clock spare_spacing} {
    if {![info exists ::$setting]} {
        error "spares: setting ::$setting is missing"
    }
}

# CLUSTER
# Three rows of kind, master and the low tie that its inputs take. A register's reset takes the high
# tie.
set ::spare_rows {
    {{dff0 sg13g2_sdfrbp_1 lo0} {mux0 sg13g2_mux2_1 lo0} {lo0 sg13g2_tielo {}}}
    {{dff1 sg13g2_sdfrbp_1 lo0} {xor0 sg13g2_xor2_1 lo0} {buf0 sg13g2_buf_4 lo0}}
    {{nand0 sg13g2_nand2_1 lo1} {nand1 sg13g2_nand2_1 lo1} {nor0 sg13g2_nor2_1 lo1} {nor1 sg13g2_nor2_1 lo1}
     {lo1 sg13g2_tielo {}} {and0 sg13g2_and2_1 lo2} {or0 sg13g2_or2_1 lo2} {inv0 sg13g2_inv_1 lo2}
     {inv1 sg13g2_inv_1 lo2} {lo2 sg13g2_tielo {}} {aoi0 sg13g2_a21oi_1 lo3} {oai0 sg13g2_o21ai_1 lo3}
     {lo3 sg13g2_tielo {}} {hi0 sg13g2_tiehi {}}}
}

proc ::spare_um {value} { return [expr {double($value) / $::spare_dbu}] }
proc ::spare_dbu_of {value} { return [expr {int(round($value * $::spare_dbu))}] }

set ::spare_width 0
foreach row $::spare_rows {
    set width 0
    foreach entry $row {
        set master [$::spare_db findMaster [lindex $entry 1]]
        if {$master eq "NULL"} {
            error "spares: no master [lindex $entry 1]"
        }
        incr width [$master getWidth]
    }
    set ::spare_width [expr {max($::spare_width, $width)}]
}

# ROWS
set ::spare_row_y {}
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_row_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    set ::spare_site [[$row getSite] getWidth]
    set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
    set ::spare_row_x0 [lindex [$row getOrigin] 0]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_row_y]]
set ::spare_height [expr {3 * $::spare_row_height}]

proc ::spare_row_at {y x1 x2} {
    if {![dict exists $::spare_row_y $y]} {
        return ""
    }
    foreach extent [dict get $::spare_row_y $y] {
        lassign $extent low high orient
        if {$low <= $x1 && $x2 <= $high} {
            return $extent
        }
    }
    return ""
}

# OBSTACLES
set ::spare_gap [::spare_dbu_of $::spare_spacing]
set ::spare_obstacles {}
foreach inst [$::spare_block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $::spare_avoid {
    lappend ::spare_obstacles [lmap value $box {::spare_dbu_of $value}]
}

proc ::spare_free {x y} {
    set x1 [expr {$x - $::spare_gap}]
    set y1 [expr {$y - $::spare_gap}]
    set x2 [expr {$x + $::spare_width + $::spare_gap}]
    set y2 [expr {$y + $::spare_height + $::spare_gap}]
    foreach box $::spare_obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    for {set index 0} {$index < 3} {incr index} {
        if {[::spare_row_at [expr {$y + $index * $::spare_row_height}] $x [expr {$x + $::spare_width}]] eq ""} {
            return 0
        }
    }
    return 1
}

proc ::spare_place_near {want_x want_y} {
    foreach reach {150 400 1000 3000} {
        set reach_dbu [::spare_dbu_of $reach]
        set candidates {}
        foreach y $::spare_row_ys {
            if {abs($y - $want_y) > $reach_dbu} {
                continue
            }
            set step [expr {10 * $::spare_site}]
            set x_low [expr {$want_x - $reach_dbu}]
            set x_low [expr {$::spare_row_x0 + int(ceil(double($x_low - $::spare_row_x0) / $::spare_site)) * $::spare_site}]
            for {set x $x_low} {$x <= $want_x + $reach_dbu} {incr x $step} {
                lappend candidates [list [expr {abs($x - $want_x) + abs($y - $want_y)}] $x $y]
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost x y
            if {[::spare_free $x $y]} {
                return [list $x $y]
            }
        }
    }
    error "spares: no legal place for a cluster near [::spare_um $want_x] [::spare_um $want_y]"
}

# UNITS
# An unnamed cell belongs to the unit of the registers that it feeds.
proc ::spare_unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] <= 1} {
        return "(top)"
    }
    return [join [lrange $parts 0 [expr {min($::spare_unit_depth, [llength $parts] - 1) - 1}]] .]
}
set unit_of {}
set queue {}
foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
        set unit [::spare_unit_of [$inst getName]]
        if {[$master isBlock]} {
            set unit "(macro)"
        }
        dict set unit_of [$inst getName] $unit
        lappend queue $inst
    }
}
set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $unit_of [$source getName]] || [[$source getMaster] isBlock]} {
                continue
            }
            dict set unit_of [$source getName] $unit
            lappend queue $source
        }
    }
}
set cells {}
set positions {}
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "(top)"}]
    dict incr cells $unit
    set box [$inst getBBox]
    dict lappend positions $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total 0
dict for {unit count} $cells {
    incr total $count
}

# SHARES BY LARGEST REMAINDER
set shares {}
set given 0
set fractions {}
dict for {unit count} $cells {
    set exact [expr {double($::spare_clusters) * $count / $total}]
    dict set shares $unit [expr {int(floor($exact))}]
    incr given [expr {int(floor($exact))}]
    lappend fractions [list [expr {$exact - floor($exact)}] $unit]
}
foreach entry [lsort -real -decreasing -index 0 $fractions] {
    if {$given >= $::spare_clusters} {
        break
    }
    dict incr shares [lindex $entry 1]
    incr given
}

# CENTRES BY K-MEANS
proc ::spare_centres {points count} {
    set sorted [lsort -integer -index 1 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance -1
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy n
            if {$n > 0} {
                lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    return $centres
}

# REGISTERS AND THEIR CLOCKS
proc ::spare_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set registers {}
foreach inst [$::spare_block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [dict get $unit_of [$inst getName]] [::spare_clock_root $clock_pin]]
}

# CLUSTERS
set scan_enable [[$::spare_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "spares: no net on the scan_en port"
}

proc ::spare_make_cluster {index unit x y clock_net scan_enable} {
    set prefix [format "spare_%02d" $index]
    set ties {}
    set made {}
    set row_index 0
    foreach row $::spare_rows {
        set row_y [expr {$y + $row_index * $::spare_row_height}]
        set orient [lindex [::spare_row_at $row_y $x [expr {$x + $::spare_width}]] 2]
        set cursor $x
        foreach entry $row {
            lassign $entry kind master_name tie
            set master [$::spare_db findMaster $master_name]
            set inst [odb::dbInst_create $::spare_block $master "${prefix}_$kind"]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            dict set made $kind [list $inst $tie]
        }
        incr row_index
    }
    # Tie outputs
    dict for {kind entry} $made {
        set inst [lindex $entry 0]
        set master_name [[$inst getMaster] getName]
        if {$master_name in {sg13g2_tielo sg13g2_tiehi}} {
            set net [odb::dbNet_create $::spare_block "${prefix}_${kind}_tie"]
            [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
            dict set ties $kind $net
            $inst setDoNotTouch 1
        }
    }
    dict for {kind entry} $made {
        lassign $entry inst tie
        if {$tie eq ""} {
            continue
        }
        set low [dict get $ties $tie]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect [dict get $ties hi0]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable
            set q [odb::dbNet_create $::spare_block "${prefix}_${kind}_q"]
            [$inst findITerm Q] connect $q
            [$inst findITerm SCD] connect $q
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
        }
    }
    dict for {kind net} $ties {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > 8} {
            error "spares: tie ${prefix}_$kind drives $loads inputs, more than the library's fanout of 8"
        }
        $net setDoNotTouch 1
    }
}

set wanted {}
dict for {unit count} $shares {
    if {$count == 0} {
        continue
    }
    foreach centre [::spare_centres [dict get $positions $unit] $count] {
        lappend wanted $centre
    }
}

# COVERAGE
# The centres then move to cut the largest distance from any register to its nearest centre: each
# round every centre goes to the middle of the diamond that holds the registers nearest to it,
# which is the point of least largest distance under the Manhattan metric. The best round is kept.
proc ::spare_nearest {x y centres} {
    set best 0
    set best_distance -1
    set index 0
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}
proc ::spare_cover {start registers} {
    set centres $start
    set best_centres $start
    set best_worst -1
    for {set round 0} {$round < 60} {incr round} {
        set worst 0
        set bounds [lrepeat [llength $centres] {}]
        foreach register $registers {
            lassign $register x y
            lassign [::spare_nearest $x $y $centres] nearest distance
            set worst [expr {max($worst, $distance)}]
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set bound [lindex $bounds $nearest]
            if {$bound eq ""} {
                lset bounds $nearest [list $u $u $v $v]
            } else {
                lassign $bound u1 u2 v1 v2
                lset bounds $nearest [list [expr {min($u1, $u)}] [expr {max($u2, $u)}] [expr {min($v1, $v)}] [expr {max($v2, $v)}]]
            }
        }
        if {$best_worst < 0 || $worst < $best_worst} {
            set best_worst $worst
            set best_centres $centres
        }
        set moved {}
        foreach centre $centres bound $bounds {
            if {$bound eq ""} {
                lappend moved $centre
                continue
            }
            lassign $bound u1 u2 v1 v2
            set u [expr {($u1 + $u2) / 2.0}]
            set v [expr {($v1 + $v2) / 2.0}]
            lappend moved [list [expr {int(($u + $v) / 2)}] [expr {int(($u - $v) / 2)}]]
        }
        set centres $moved
    }
    return [list $best_worst $best_centres]
}

# Two starts: the unit centres, and centres taken one by one at the register farthest from those
# already taken. The better cover is kept.
set farthest [list [lindex $wanted 0]]
while {[llength $farthest] < [llength $wanted]} {
    set far_distance -1
    foreach register $registers {
        lassign $register x y
        set distance [lindex [::spare_nearest $x $y $farthest] 1]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_point [list $x $y]
        }
    }
    lappend farthest $far_point
}
lassign [::spare_cover $wanted $registers] best_worst best_centres
lassign [::spare_cover $farthest $registers] other_worst other_centres
puts [format "Spares: cover from unit centres %.1f um, from farthest registers %.1f um" \
    [::spare_um $best_worst] [::spare_um $other_worst]]
if {$other_worst < $best_worst} {
    set best_worst $other_worst
    set best_centres $other_centres
}
puts [format "Spares: largest distance from a register to a cluster's centre %.1f um before legal placement" \
    [::spare_um $best_worst]]

# Each cluster takes the unit and the clock of most of the registers nearest to it, so that the
# ring's cluster has ring_clk registers.
set served [lrepeat [llength $best_centres] {}]
foreach register $registers {
    lassign $register x y unit root
    set nearest [lindex [::spare_nearest $x $y $best_centres] 0]
    lset served $nearest [concat [lindex $served $nearest] [list [list $unit $root]]]
}
proc ::spare_most {items} {
    set counts {}
    foreach item $items {
        dict incr counts $item
    }
    set best ""
    set best_count 0
    dict for {item count} $counts {
        if {$count > $best_count} {
            set best $item
            set best_count $count
        }
    }
    return $best
}

set clocks {}
foreach users $served {
    set clock [::spare_most [lmap user $users {lindex $user 1}]]
    lappend clocks [expr {$clock eq "" ? $::spare_clock : $clock}]
}

# A clock that no cluster took goes to the cluster nearest to most of its registers.
set roots [lsort -unique [lmap register $registers {lindex $register 3}]]
foreach root $roots {
    if {$root eq "" || $root in $clocks} {
        continue
    }
    set best -1
    set best_count 0
    set index 0
    foreach users $served {
        set count [llength [lsearch -all -index 1 $users $root]]
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best >= 0} {
        lset clocks $best $root
    }
}

set index 0
set placed {}
foreach centre $best_centres users $served clock $clocks {
    lassign $centre cx cy
    set unit [::spare_most [lmap user $users {lindex $user 0}]]
    set want_x [expr {$cx - $::spare_width / 2}]
    set want_y [expr {$cy - $::spare_height / 2}]
    lassign [::spare_place_near $want_x $want_y] x y
    set clock_net [[$::spare_block findBTerm $clock] getNet]
    ::spare_make_cluster $index $unit $x $y $clock_net $scan_enable
    lappend ::spare_obstacles [list $x $y [expr {$x + $::spare_width}] [expr {$y + $::spare_height}]]
    lappend placed [list [expr {$x + $::spare_width / 2}] [expr {$y + $::spare_height / 2}]]
    puts [format "Spares: cluster %02d for %s (%d registers nearest, %s) at %.2f %.2f, %.1f um from its centre" \
        $index $unit [llength $users] $clock [::spare_um $x] [::spare_um $y] \
        [::spare_um [expr {abs($x - $want_x) + abs($y - $want_y)}]]]
    incr index
}
set worst 0
foreach register $registers {
    lassign $register x y
    set worst [expr {max($worst, [lindex [::spare_nearest $x $y $placed] 1])}]
}
puts [format "Spares: largest distance from a register to a cluster's centre %.1f um" [::spare_um $worst]]
global_connect
set area 0
foreach inst [$::spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
}
puts [format "Spares: %d clusters, %d cells, %.0f um2, over %d cells in %d units" $index \
    [llength [lsearch -all -glob [lmap inst [$::spare_block getInsts] {$inst getName}] spare_*]] \
    [expr {$area / $::spare_dbu / $::spare_dbu}] $total [dict size $cells]]
