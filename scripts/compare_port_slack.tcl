proc read_table {file} {
    set rows {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name setup hold
        if {$name eq "#design"} {
            set ::design [list $setup $hold]
            continue
        }
        dict set rows $name [list $setup $hold]
    }
    close $handle
    return $rows
}

# ARGUMENTS
# Optionally -design, which adds the flat design's own setup and hold slack as items, then the
# limit in ns, then the name, the flat table and the model's table of each corner.
set design_items [expr {[lindex $argv 0] eq "-design"}]
set argv [lrange $argv $design_items end]
set limit [lindex $argv 0]
set failures 0
foreach {corner flat_file model_file} [lrange $argv 1 end] {
    if {![file isfile $flat_file] || ![file isfile $model_file]} {
        puts "FAIL  $corner: missing slack table ($flat_file, $model_file)"
        incr failures
        continue
    }
    set model [read_table $model_file]
    set flat [read_table $flat_file]
    if {$design_items} {
        lassign $::design setup hold
        set verdict [expr {$setup eq "-" || $hold eq "-" || $setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
        puts "$verdict  $corner: flat setup slack $setup ns, hold slack $hold ns"
        incr failures [expr {$verdict eq "FAIL"}]
    }
    set worst -1.0
    set where ""
    set beyond {}
    set compared 0
    set untimed 0
    set missing {}
    foreach name [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
        if {![dict exists $flat $name] || ![dict exists $model $name]} {
            lappend missing "$name (no such port in [expr {[dict exists $flat $name] ? "the model" : "the flat netlist"}])"
            continue
        }
        set timed 0
        foreach check {setup hold} flat_slack [dict get $flat $name] model_slack [dict get $model $name] {
            if {$flat_slack eq "-" && $model_slack eq "-"} {
                continue
            }
            set timed 1
            if {$flat_slack eq "-" || $model_slack eq "-"} {
                lappend missing "$name $check (flat $flat_slack, model $model_slack)"
                continue
            }
            set difference [expr {abs($flat_slack - $model_slack)}]
            if {$difference > $limit} {
                lappend beyond [format "%s %s, flat %.3f, model %.3f" $name $check $flat_slack $model_slack]
            }
            if {$difference > $worst} {
                set worst $difference
                set where [format "%s %s, flat %.3f, model %.3f" $name $check $flat_slack $model_slack]
            }
        }
        incr compared $timed
        incr untimed [expr {!$timed}]
    }
    set over [expr {$worst > $limit}]
    if {$compared == 0} {
        puts "FAIL  $corner: no port path to compare"
        incr failures
    } elseif {$over || [llength $missing]} {
        puts [format "FAIL  %s: worst difference %.3f ns (limit %.3f) at %s; %d ports timed, %d untimed, %d over the limit, %d paths on one side only" \
            $corner $worst $limit $where $compared $untimed [llength $beyond] [llength $missing]]
        foreach entry [lrange $beyond 0 9] {
            puts "        over the limit: $entry"
        }
        foreach entry [lrange $missing 0 9] {
            puts "        one side only: $entry"
        }
        incr failures
    } else {
        puts [format "PASS  %s: worst difference %.3f ns (limit %.3f) at %s; %d ports timed, %d untimed" \
            $corner $worst $limit $where $compared $untimed]
    }
}
exit [expr {$failures > 0}]
