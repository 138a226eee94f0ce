# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the chip.
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_db $::env(DB)

# The constraints are the routed top's, without the input driving cells: a view that counts the
# driver of the clock port into every arc reads hold too well at the chip.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The wires are sign-off's own extraction of this corner.
read_spef $::env(SPEF)

set view $::env(VIEW_DIR)/xe_top_$::env(CORNER)
report_checks -path_delay min_max -group_path_count 3 -digits 3 > $view.rpt
write_timing_model -library_name xe_top_$::env(CORNER) $view.lib.model

# RESET PINS
# The reset ports are bounded by set_max_delay -ignore_clock_latency, so the top's own timing
# leaves the clock latency out at their ends, while the model's check arcs subtract it and read
# about 1 ns too well. The tile's views add back the earliest latency, which falls short here: the
# ports reach both the top's synchronizers and the tile pins, whose latencies on clk lie about
# 1 ns apart. Each clock's arcs are raised instead by what the latency at the ends adds to the
# port's worst slack on that clock.
set reset_ports {rst_n ring_rst_n}
set offset {}
foreach port $reset_ports {
    set flat_worst {}
    set model_worst {}
    foreach path_end [find_timing_paths -path_delay max -from [get_ports $port] \
            -group_path_count 1000 -endpoint_path_count 10] {
        set clock_pin [get_property $path_end endpoint_clock_pin]
        if {$clock_pin eq ""} {
            continue
        }
        set clock [get_full_name [get_property $path_end endpoint_clock]]
        set slack [get_property $path_end slack]
        set latency [get_property $clock_pin arrival_min_rise]
        if {![dict exists $flat_worst $clock] || $slack < [dict get $flat_worst $clock]} {
            dict set flat_worst $clock $slack
        }
        if {![dict exists $model_worst $clock] || $slack + $latency < [dict get $model_worst $clock]} {
            dict set model_worst $clock [expr {$slack + $latency}]
        }
    }
    if {![dict size $flat_worst]} {
        puts "Error: no clocked path from reset port $port"
        exit 1
    }
    dict for {clock slack} $flat_worst {
        dict set offset $port $clock [expr {[dict get $model_worst $clock] - $slack}]
    }
}

# The writer puts every pin, timing group and table row on lines of their own.
set model [open $view.lib.model]
set out [open $view.lib w]
set port ""
set related ""
set added 0
while {[gets $model line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set port $name
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {[dict exists $offset $port] && $type ni {setup_rising recovery_rising}} {
            puts "Error: reset pin $port has a $type arc to $related"
            exit 1
        }
        if {[dict exists $offset $port] && ![dict exists $offset $port $related]} {
            puts "Error: reset pin $port has an arc to $related, which no clocked path of the port reaches"
            exit 1
        }
    } elseif {[dict exists $offset $port $related] && [regexp {^\s*(values\()?"[-0-9.,e]+"} $line]} {
        set shift [dict get $offset $port $related]
        set shifted ""
        set start 0
        foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $line] {
            lassign $range first last
            append shifted [string range $line $start [expr {$first - 1}]]
            append shifted [format %.5f [expr {[string range $line $first $last] + $shift}]]
            set start [expr {$last + 1}]
        }
        set line "$shifted[string range $line $start end]"
        incr added
    }
    puts $out $line
}
close $model
close $out
file delete $view.lib.model
if {!$added} {
    puts "Error: no check arc of the reset pins in the model"
    exit 1
}
dict for {port clocks} $offset {
    dict for {clock value} $clocks {
        puts [format "reset pin %s: %.3f ns added to its arcs of %s" $port $value $clock]
    }
}

# ABSTRACT
# Written once, from the slow session. The TopMetal2 straps of the grid stay supply pins.
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xe_top.lef
}
