set failures 0

proc result {ok name figure} {
    puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] "$name:" $figure]
    if {!$ok} {
        incr ::failures
    }
}

proc listed {items {most 8}} {
    set shown [lrange $items 0 [expr {$most - 1}]]
    if {[llength $items] > $most} {
        lappend shown "and [expr {[llength $items] - $most}] more"
    }
    return [join $shown {, }]
}

# SETTINGS
# A setting without a default must be given, and a number must read as one.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        result 0 settings "$name is not set"
        exit 1
    }
    return $default
}

proc number {name {default ""}} {
    set value [setting $name $default]
    if {![string is double -strict $value]} {
        result 0 settings "$name is '$value', not a number"
        exit 1
    }
    return $value
}

set final_db [setting SPARE_FINAL_DB]
set grt_db [setting SPARE_GRT_DB]
set list_file [setting SPARE_LIST]
set max_distance [number SPARE_MAX_DISTANCE]
set min_free [number SPARE_MIN_FREE_TRACKS 2]
set share_min [number SPARE_SHARE_MIN 1.5]
set share_max [number SPARE_SHARE_MAX 2.5]
set layer_names [setting SPARE_ROUTING_LAYERS]
set clock_port [setting SPARE_CLOCK_PORT clk]
set expected_clusters [expr {[info exists ::env(SPARE_CLUSTERS)] ? [string trim $::env(SPARE_CLUSTERS)] : ""}]
if {$expected_clusters ne "" && ![string is integer -strict $expected_clusters]} {
    result 0 settings "SPARE_CLUSTERS is '$expected_clusters', not a count"
    exit 1
}
foreach file [list $final_db $grt_db] {
    if {![file isfile $file]} {
        result 0 inputs "no database $file"
        exit 1
    }
}

read_db $final_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
puts "design $design, routed layout $final_db"

# KINDS
# The master that each kind of spare must have. The ties (lo, hi) feed the gates and take no part
# in whether a cluster is complete.
set kind_masters {
    dff sg13g2_sdf* mux sg13g2_mux2_* xor sg13g2_xor2_* buf sg13g2_buf_* nand sg13g2_nand2_*
    nor sg13g2_nor2_* and sg13g2_and2_* or sg13g2_or2_* inv sg13g2_inv_* aoi sg13g2_a21oi_*
    oai sg13g2_o21ai_* lo sg13g2_tielo hi sg13g2_tiehi
}
set gate_kinds {dff mux xor buf nand nor and or inv aoi oai}

proc tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Loads of a net other than the given instance's own pins, spares of the cluster left out when
# asked; an output port counts as a load.
proc net_loads {net inst {cluster ""}} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
            continue
        }
        if {$cluster ne "" && [string match ${cluster}_* [$load getName]]} {
            continue
        }
        incr loads
    }
    return $loads
}

# SPARE CELLS
set spares {}
set unparsed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(spare_[0-9][0-9])_([a-z]+)([0-9]+)$} $name -> cluster kind member]
        || ![dict exists $kind_masters $kind] || ![string match [dict get $kind_masters $kind] $master]} {
        lappend unparsed "$name ($master)"
        continue
    }
    set used 0
    if {$kind eq "dff"} {
        set used [expr {[tie_driver [[$inst findITerm D] getNet]] eq ""}]
    } else {
        set outside [expr {$kind in {lo hi} ? $cluster : ""}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [net_loads [$iterm getNet] $inst $outside] > 0} {
                set used 1
            }
        }
    }
    dict set spares $name [list $inst $cluster $kind $used]
}

set cluster_names [lsort -unique [lmap {name entry} $spares {lindex $entry 1}]]
set clusters {}
foreach cluster $cluster_names {
    dict set clusters $cluster {}
}
dict for {name entry} $spares {
    lassign $entry inst cluster kind used
    set box [$inst getBBox]
    set members [dict get $clusters $cluster]
    if {[dict exists $members box]} {
        lassign [dict get $members box] x1 y1 x2 y2
        dict set members box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set members box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict incr members "$kind total"
    if {!$used} {
        dict incr members "$kind unused"
    }
    dict set clusters $cluster $members
}

set complete {}
set incomplete {}
dict for {cluster members} $clusters {
    lassign [dict get $members box] x1 y1 x2 y2
    set counts {}
    set missing {}
    foreach kind $gate_kinds {
        set total [expr {[dict exists $members "$kind total"] ? [dict get $members "$kind total"] : 0}]
        set unused [expr {[dict exists $members "$kind unused"] ? [dict get $members "$kind unused"] : 0}]
        lappend counts "$kind $unused/$total"
        if {$unused == 0} {
            lappend missing $kind
        }
    }
    set ties 0
    foreach kind {lo hi} {
        if {[dict exists $members "$kind total"]} {
            incr ties [dict get $members "$kind total"]
        }
    }
    puts [format "  %s at %7.2f %7.2f  %s  ties %d  %s" $cluster [expr {($x1 + $x2) / 2.0 / $dbu}] \
        [expr {($y1 + $y2) / 2.0 / $dbu}] [join $counts "  "] $ties \
        [expr {[llength $missing] ? "incomplete (no unused [join $missing {, }])" : "complete"}]]
    if {[llength $missing]} {
        lappend incomplete "$cluster ([join $missing {, }])"
    } else {
        dict set complete $cluster [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
}

set cluster_faults {}
if {[dict size $complete] == 0} {
    lappend cluster_faults "no complete cluster"
}
if {[llength $unparsed]} {
    lappend cluster_faults "spare_* cells of no known kind: [llength $unparsed] ([listed $unparsed 4])"
}
if {$expected_clusters ne "" && [dict size $clusters] != $expected_clusters} {
    lappend cluster_faults "[dict size $clusters] clusters where the level has $expected_clusters"
}
set figure "[dict size $clusters] clusters, [dict size $spares] spare cells, [dict size $complete] complete"
if {[llength $incomplete]} {
    append figure ", incomplete: [listed $incomplete 30]"
}
if {[llength $cluster_faults]} {
    set figure "[join $cluster_faults {; }] ($figure)"
}
result [expr {![llength $cluster_faults]}] clusters $figure

# DISTANCE TO THE NEAREST COMPLETE CLUSTER
# Flops and latches; the delay cells of the hold repair (sg13g2_dlygate*) share the latches' prefix.
set distances {}
set worst {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set register [expr {[string match sg13g2_*df* $master]
        || ([string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master])}]
    if {!$register || [dict exists $spares [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    dict for {cluster centre} $complete {
        lassign $centre cx cy
        set distance [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $cluster $distance]
        }
    }
    if {$nearest eq ""} {
        continue
    }
    lassign $nearest cluster distance
    lappend distances $distance
    if {$worst eq "" || $distance > [lindex $worst 3]} {
        set worst [list [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $distance $cluster]
    }
}
if {![dict size $complete]} {
    result 0 distance "no complete cluster to measure from"
} elseif {![llength $distances]} {
    result 0 distance "no register found"
} else {
    set sorted [lsort -real $distances]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    set percentile [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]
    lassign $worst name x y distance cluster
    set beyond [llength [lmap value $sorted {expr {$value > $max_distance ? 1 : [continue]}}]]
    set figure [format \
        "worst %s at %.2f %.2f, %.1f um from %s; mean %.1f um, 95th percentile %.1f um over %d registers, %d beyond the limit of %.0f um" \
        $name $x $y $distance $cluster $mean $percentile $count $beyond $max_distance]
    # A fixed layout has used up the clusters of its fix, so its distance is a figure for the next
    # fix, not a property of the base that the bound was set for.
    if {[setting SPARE_DISTANCE_JUDGED 1]} {
        result [expr {$distance <= $max_distance}] distance $figure
    } else {
        puts [format "%-5s %-14s %s" NOTE "distance:" "$figure; reported, not judged, on a fixed layout"]
    }
}

# SHARE OF CELL AREA
# Fill, decap, antenna and well-tap cells are left out of the cells' area, as are macros.
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $spares [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
if {$cell_area <= 0} {
    result 0 share "no standard cell found"
} else {
    set share [expr {100.0 * $spare_area / $cell_area}]
    result [expr {$share >= $share_min && $share <= $share_max}] share [format \
        "%.2f%% (%.0f of %.0f um2 of cells), limits %.1f%% to %.1f%%" $share $spare_area $cell_area $share_min $share_max]
}

# TIES AND OPEN INPUTS
# A spare's inputs hang on its own cluster's ties until a fix uses it, and may then take functional
# nets. A flop's clock and scan pins are functional from the start.
set clock_root [$block findBTerm $clock_port]
set clock_root [expr {$clock_root eq "NULL" ? "NULL" : [$clock_root getNet]}]
set tied 0
set functional 0
set scan 0
set clocked 0
set floating {}
set astray {}
set unclocked {}
dict for {name entry} $spares {
    lassign $entry inst cluster kind used
    if {$kind in {lo hi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend floating $name/$pin
        } elseif {$kind eq "dff" && $pin eq "CLK"} {
            if {[$net getSigType] eq "CLOCK" || $net eq $clock_root} {
                incr clocked
            } else {
                lappend unclocked "$name/$pin ([$net getName])"
            }
        } elseif {$kind eq "dff" && $pin in {SCD SCE}} {
            incr scan
        } else {
            set tie [tie_driver $net]
            if {$tie ne "" && [string match ${cluster}_* [$tie getName]]} {
                incr tied
            } elseif {$used && $tie eq ""} {
                incr functional
            } else {
                lappend astray "$name/$pin ([$net getName])"
            }
        }
    }
}
set tie_faults {}
if {![dict size $spares]} {
    lappend tie_faults "no spare cell"
}
if {[llength $floating]} {
    lappend tie_faults "floating inputs: [llength $floating] ([listed $floating 4])"
}
if {[llength $astray]} {
    lappend tie_faults "inputs off their cluster's ties: [llength $astray] ([listed $astray 4])"
}
if {[llength $unclocked]} {
    lappend tie_faults "spare flops off the clock: [llength $unclocked] ([listed $unclocked 4])"
}
set figure "$tied inputs on their cluster's ties, $functional on functional nets of used spares,\
    $clocked flop clocks on clock nets, $scan scan pins connected, [llength $floating] floating"
if {[llength $tie_faults]} {
    set figure "[join $tie_faults {; }] ($figure)"
}
result [expr {![llength $tie_faults]}] ties $figure

# SPARE LIST
set rows {}
dict for {name entry} $spares {
    lassign $entry inst cluster kind used
    lassign [$inst getLocation] x y
    lappend rows [join [list $name [[$inst getMaster] getName] $kind $cluster [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [expr {$used ? "used" : "unused"}]] "\t"]
}
set unused_count [llength [lsearch -all -glob $rows *\tunused]]
if {[catch {
    file mkdir [file dirname $list_file]
    set channel [open $list_file w]
    puts $channel [join {instance master kind cluster x_um y_um state} "\t"]
    foreach row [lsort $rows] {
        puts $channel $row
    }
    close $channel
} list_error]} {
    result 0 list "not written: $list_error"
} else {
    result [expr {[llength $rows] > 0}] list "[llength $rows] spares ($unused_count unused) in $list_file"
}

# ROUTING ROOM AT GLOBAL ROUTE
# The clusters of the routed layout on the gcells of the global route. Each gcell's free tracks
# per direction are capacity less usage, summed over the signal layers of that direction, and a
# cluster's figure is their mean over the gcells under it and one gcell all round.
ord::clear
read_db $grt_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set room_faults {}
if {[$block getName] ne $design} {
    lappend room_faults "global route of [$block getName], not $design"
}
set grid [$block getGCellGrid]
set grid_x [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set grid_y [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
if {![llength $grid_x] || ![llength $grid_y]} {
    lappend room_faults "no gcell grid in $grt_db"
}
set directions {HORIZONTAL {} VERTICAL {}}
foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        lappend room_faults "no routing layer $name"
        continue
    }
    dict lappend directions [$layer getDirection] $layer
}
foreach direction {HORIZONTAL VERTICAL} {
    if {![llength [dict get $directions $direction]]} {
        lappend room_faults "no [string tolower $direction] layer among $layer_names"
    }
}
set present {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9][0-9])_} [$inst getName] -> cluster]} {
        dict set present $cluster 1
    }
}
set absent [lmap cluster [dict keys $clusters] {expr {[dict exists $present $cluster] ? [continue] : $cluster}}]
if {[llength $absent]} {
    lappend room_faults "clusters missing from the global route: [llength $absent] ([listed $absent 4])"
}
if {![dict size $clusters]} {
    lappend room_faults "no cluster to measure"
}

# The grid lists the lower edge of each gcell, so a coordinate's gcell is the last edge at or below it.
proc gcell_index {edges value} {
    return [expr {max(0, [lsearch -integer -sorted -bisect $edges $value])}]
}

set least {}
if {![llength $room_faults]} {
    set last_column [expr {[llength $grid_x] - 1}]
    set last_row [expr {[llength $grid_y] - 1}]
    dict for {cluster members} $clusters {
        lassign [dict get $members box] x1 y1 x2 y2
        set i1 [expr {max(0, [gcell_index $grid_x $x1] - 1)}]
        set i2 [expr {min($last_column, [gcell_index $grid_x [expr {$x2 - 1}]] + 1)}]
        set j1 [expr {max(0, [gcell_index $grid_y $y1] - 1)}]
        set j2 [expr {min($last_row, [gcell_index $grid_y [expr {$y2 - 1}]] + 1)}]
        set free {}
        set lows {}
        set gcells [expr {($i2 - $i1 + 1) * ($j2 - $j1 + 1)}]
        foreach direction {HORIZONTAL VERTICAL} {
            set lowest ""
            set total 0.0
            for {set i $i1} {$i <= $i2} {incr i} {
                for {set j $j1} {$j <= $j2} {incr j} {
                    set tracks 0.0
                    foreach layer [dict get $directions $direction] {
                        set tracks [expr {$tracks + [$grid getCapacity $layer $i $j] - [$grid getUsage $layer $i $j]}]
                    }
                    set total [expr {$total + $tracks}]
                    if {$lowest eq "" || $tracks < $lowest} {
                        set lowest $tracks
                    }
                }
            }
            lappend free [expr {$total / $gcells}]
            lappend lows $lowest
        }
        dict set least $cluster $free
        puts [format "  %s  free tracks a gcell %4.1f horizontal %4.1f vertical (least %.0f and %.0f) over %d x %d gcells" \
            $cluster {*}$free {*}$lows [expr {$i2 - $i1 + 1}] [expr {$j2 - $j1 + 1}]]
    }
}
if {[llength $room_faults]} {
    result 0 "routing room" [join $room_faults {; }]
} else {
    set table [lmap {cluster free} $least {list $cluster {*}$free [tcl::mathfunc::min {*}$free]}]
    lassign [lindex [lsort -real -index 1 $table] 0] horizontal_cluster horizontal
    lassign [lindex [lsort -real -index 2 $table] 0] vertical_cluster - vertical
    set worst [lindex [lsort -real -index 3 $table] 0]
    set cramped [lmap row $table {expr {[lindex $row 3] < $min_free ? [lindex $row 0] : [continue]}}]
    result [expr {![llength $cramped]}] "routing room" [format \
        "free tracks a gcell around a cluster, least %.1f horizontal at %s, %.1f vertical at %s; worst cluster %s with\
        %.1f horizontal and %.1f vertical; %d below %.1f%s" \
        $horizontal $horizontal_cluster $vertical $vertical_cluster {*}[lrange $worst 0 2] \
        [llength $cramped] $min_free [expr {[llength $cramped] ? ": [listed $cramped]" : ""}]]
}

if {$failures} {
    puts "spare report: FAIL"
    exit 1
}
puts "spare report: PASS"
