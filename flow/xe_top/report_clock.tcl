# CLOCK ARRIVALS
# The top's own registers (min, mean and max of each clock at each corner), then the tiles' and
# SRAMs' clock pins, and the widest fanout on a clock net.
proc ::pin_arrivals {pin clock} {
    set head "($clock ^) r "
    set found {}
    foreach scene [sta::scenes] {
        with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend found [$scene name] [format %.3f [expr {($early + $late) / 2}]]
        }
    }
    return $found
}

foreach clock {clk ring_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [lsort -real [dict values $pins]]
        puts [format "clock %-8s %-5s registers %4d  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
            $clock $corner [llength $times] [lindex $times 0] [::clock_arrival::mean $pins] \
            [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
foreach clock {clk ring_clk} {
    foreach pin [get_pins -quiet u_tile*/$clock] {
        puts "clock $clock pin [get_full_name $pin] [::pin_arrivals $pin $clock]"
    }
}
foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    puts "clock clk pin [get_full_name $pin] [::pin_arrivals $pin clk]"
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
puts "clock widest net $widest_net, fanout $widest"
