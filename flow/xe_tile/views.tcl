# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
foreach lef $::env(LEF) {
    read_lef $lef
}
read_liberty $::env(LIBERTY)
read_def $::env(DEF)

# The constraints are the routed tile's, without the input driving cells: a view that counts the
# driver of the clock port into every arc reads hold too well at the top.
read_sdc $::env(VIEW_SDC)

# A release that drives a pin otherwise than the tile's own constraints assume reads its changes
# after them (VIEW_EXTRA_SDC), on the routed tree and its wires, and the constraints of its views are
# written out from this session (VIEW_SDC_OUT).
if {[info exists ::env(VIEW_EXTRA_SDC)]} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_EXTRA_SDC)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -digits 4 $::env(VIEW_SDC_OUT)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The wires are sign-off's own extraction of this corner, the one that flat timing reads.
if {![info exists ::env(VIEW_EXTRA_SDC)]} {
    read_spef $::env(SPEF)
}

set view $::env(VIEW_DIR)/xe_tile_$::env(CORNER)
report_checks -path_delay min_max -group_path_count 3 -digits 3 > $view.rpt
write_timing_model -library_name xe_tile_$::env(CORNER) $view.lib.model

# RESET PINS
# The resets are bounded by set_max_delay -ignore_clock_latency, so flat timing leaves the clock
# latency out at their synchronizers. The model's check arcs subtract the tile's own latency to
# them all the same, which reads up to half a nanosecond too well at the top. That latency is
# added back to the pin's check arcs of each clock, as the earliest arrival among the registers
# that the pin reaches on that clock. VIEW_RESET_PORTS names the ports under that bound, where a
# release's constraints take one of them out of it.
set reset_ports {rst_n ring_rst_n}
if {[info exists ::env(VIEW_RESET_PORTS)]} {
    set reset_ports $::env(VIEW_RESET_PORTS)
}
set latency {}
foreach port $reset_ports {
    foreach path_end [find_timing_paths -path_delay max -from [get_ports $port] \
            -group_path_count 100 -endpoint_path_count 1] {
        set clock_pin [get_property $path_end endpoint_clock_pin]
        if {$clock_pin eq ""} {
            continue
        }
        set clock [get_full_name [get_property $path_end endpoint_clock]]
        set arrival [get_property $clock_pin arrival_min_rise]
        if {![dict exists $latency $port $clock] || $arrival < [dict get $latency $port $clock]} {
            dict set latency $port $clock $arrival
        }
    }
    if {![dict exists $latency $port]} {
        puts "Error: no path from reset port $port"
        exit 1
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
        if {[dict exists $latency $port $related] && $type ni {setup_rising recovery_rising}} {
            puts "Error: reset pin $port has a $type arc to $related"
            exit 1
        }
    } elseif {[dict exists $latency $port $related] && [regexp {^\s*(values\()?"[-0-9.,e]+"} $line]} {
        set offset [dict get $latency $port $related]
        set shifted ""
        set start 0
        foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $line] {
            lassign $range first last
            append shifted [string range $line $start [expr {$first - 1}]]
            append shifted [format %.5f [expr {[string range $line $first $last] + $offset}]]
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
dict for {port clocks} $latency {
    dict for {clock value} $clocks {
        puts [format "reset pin %s: %.3f ns of %s latency added to its arcs" $port $value $clock]
    }
}

# ABSTRACT
# Written once, from the slow session. The Metal5 straps of the grid stay supply pins.
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xe_tile.lef
}
