# CLOCK TREE REPORT
# Insertion and spread of the register clock arrivals at each corner, and the widest fanout on a
# clock net.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

set out [open $::env(REPORT) w]
foreach clock {clk ring_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [lsort -real [dict values $pins]]
        set mean [::clock_arrival::mean $pins]
        puts $out [format "%-8s %-5s registers %4d  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
            $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

set widest 0
set widest_net ""
foreach net [get_nets -hierarchical *] {
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $pins] || ![sta::is_clock [lindex $pins 0]]} {
        continue
    }
    if {[llength $pins] > $widest} {
        set widest [llength $pins]
        set widest_net [get_full_name $net]
    }
}
puts $out "widest clock net $widest_net, fanout $widest"
close $out
