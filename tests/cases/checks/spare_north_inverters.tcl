# Takes both inverters out of the northern half of the spare clusters, so that no complete cluster
# is left near the registers at the north edge.
read_db $::env(SPARE_EDIT_IN)
set block [ord::get_db_block]

set heights {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9][0-9])_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend heights $cluster [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
if {[dict size $heights] < 2} {
    error "edit: [dict size $heights] spare clusters in $::env(SPARE_EDIT_IN), too few to take half"
}
set order {}
dict for {cluster ys} $heights {
    lappend order [list $cluster [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set north [lmap entry [lrange [lsort -real -decreasing -index 1 $order] 0 [expr {[dict size $heights] / 2 - 1}]] {
    lindex $entry 0
}]

# The spares and their tie nets are don't-touch, which odb enforces on a destroy too.
set taken 0
foreach cluster $north {
    foreach inst [$block getInsts] {
        if {[string match ${cluster}_inv* [$inst getName]]} {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            odb::dbInst_destroy $inst
            incr taken
        }
    }
}
if {$taken == 0} {
    error "edit: no spare inverter found in the northern clusters"
}
puts "edit: $taken inverters taken out of [llength $north] of [dict size $heights] clusters: [join [lsort $north] {, }]"
write_db $::env(SPARE_EDIT_OUT)
