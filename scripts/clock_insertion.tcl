source [file join [file dirname [info script]] load_timing.tcl]

set corner [env_or CORNER ""]
set clock [env_or CLOCK clk]
set limit_insertion $::env(LIMIT_INSERTION)
set limit_block $::env(LIMIT_BLOCK_INSERTION)
set limit_skew $::env(LIMIT_SKEW)
set failures 0

proc item {name value limit detail} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    puts [format "%s  %s: %.3f ns (limit %.3f) %s" $verdict $name $value $limit $detail]
}

# Every figure takes the late arrival of the rising edge, so that all carry the same derate.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc walk {direction pins} {
    if {$direction eq "in"} {
        return [get_fanin -to $pins -flat -startpoints_only]
    }
    return [get_fanout -from $pins -flat -endpoints_only]
}

# FLOPS ON THE CLOCK
# Macros are no flops.
set flops {}
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    dict set flops [get_full_name [$pin instance]] [arrival $pin]
}
if {![dict size $flops]} {
    puts "FAIL  $corner: no flop on $clock"
    exit 1
}

# LARGEST INSERTION
set worst_flop ""
set worst -1.0
dict for {name time} $flops {
    if {$time > $worst} {
        set worst $time
        set worst_flop $name
    }
}
item "$corner insertion from $clock to any flop" $worst $limit_insertion "at $worst_flop, [dict size $flops] flops"

# BLOCK INSERTION
if {$top eq $block_cell} {
    set block_names {""}
} else {
    set block_names [lmap block $blocks {get_full_name $block}]
}
if {![llength $block_names]} {
    puts "FAIL  $corner: no instance of $block_cell"
    exit 1
}
set block_flops {}
foreach block $block_names {
    set pin_time [expr {$block eq "" ? 0.0 : [arrival [get_pins $block/$clock]]}]
    set own -1.0
    set own_flop ""
    set count 0
    dict for {name time} $flops {
        if {$block ne "" && ![string match $block/* $name]} {
            continue
        }
        dict set block_flops $name $time
        incr count
        if {$time - $pin_time > $own} {
            set own [expr {$time - $pin_time}]
            set own_flop $name
        }
    }
    set label [expr {$block eq "" ? $block_cell : $block}]
    item "$corner insertion of $label from its $clock pin" $own $limit_block \
        [format "at %s, pin at %.3f ns, %d flops" $own_flop $pin_time $count]
}

# SKEW AT THE BLOCK PORTS
# The top's flops that launch into a block port or capture from one, against every block flop.
if {$top ne $block_cell} {
    set inputs {}
    set outputs {}
    foreach block $blocks {
        foreach pin [get_pins -of_objects $block] {
            if {[regsub {^.*/} [get_full_name $pin] {}] eq $clock} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
    }
    set boundary {}
    foreach pin [concat [walk in $inputs] [walk out $outputs]] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $flops $name] && ![dict exists $block_flops $name]} {
            dict set boundary $name [dict get $flops $name]
        }
    }
    if {![dict size $boundary]} {
        puts "FAIL  $corner: no top flop at the ports of $block_cell"
        exit 1
    }
    set top_times [dict values $boundary]
    set block_times [dict values $block_flops]
    set top_early [tcl::mathfunc::min {*}$top_times]
    set top_late [tcl::mathfunc::max {*}$top_times]
    set block_early [tcl::mathfunc::min {*}$block_times]
    set block_late [tcl::mathfunc::max {*}$block_times]
    set skew [expr {max($top_late - $block_early, $block_late - $top_early)}]
    item "$corner skew between the top's flops at the $block_cell ports and the ${block_cell}s' flops" $skew $limit_skew \
        [format "(top %d flops %.3f to %.3f ns, %s %d flops %.3f to %.3f ns)" [dict size $boundary] \
            $top_early $top_late $block_cell [dict size $block_flops] $block_early $block_late]
}

exit [expr {$failures > 0}]
