source [file join [file dirname [info script]] load_timing.tcl]

set block_clocks [env_or BLOCK_CLOCKS {clk ring_clk}]

proc worst_slack {delay through} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# PORTS
# A block that is the top itself has its ports named as pins of u_block, as in the wrapper.
set rows {}
if {$top eq $block_cell} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $block_clocks} {
            continue
        }
        set through [expr {[get_property $port direction] eq "input" ? [list -from $port] : [list -to $port]}]
        lappend rows [list u_block/$name [worst_slack max $through] [worst_slack min $through]]
    }
} else {
    foreach block $blocks {
        foreach pin [get_pins -of_objects $block] {
            if {[regsub {^.*/} [get_full_name $pin] {}] in $block_clocks} {
                continue
            }
            set through [list -through $pin]
            lappend rows [list [get_full_name $pin] [worst_slack max $through] [worst_slack min $through]]
        }
    }
}

# TABLE
# One row a port (name, setup, hold, with - where no path passes), after the whole design's own.
set handle [open $::env(OUT) w]
puts $handle [join [list #design [worst_slack max {}] [worst_slack min {}]] \t]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $handle [join $row \t]
}
close $handle
puts "port slack: [llength $rows] ports of [expr {$top eq $block_cell ? 1 : [llength $blocks]}] $block_cell written to $::env(OUT)"
