proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
# A missing input fails the check here, before any tool message can hide it.
set block_cell [env_or BLOCK xe_tile]
set top_spef [env_or TOP_SPEF ""]
set block_spef [env_or BLOCK_SPEF ""]
set wrap [env_or WRAP ""]
set reference_in [env_or REFERENCE_IN ""]
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SDC) $top_spef $block_spef $wrap $reference_in] {
    if {![file isfile $file]} {
        puts "FAIL  missing input $file"
        exit 1
    }
}

# LIBRARIES AND NETLISTS
foreach file $::env(LIBERTY) {
    read_liberty $file
}
foreach file $::env(NETLISTS) {
    read_verilog $file
}

# WRAPPER
# A block timed by its Liberty view alone sits in a wrapper of the same ports, as instance u_block,
# since a Liberty cell can't be the top.
if {$wrap ne ""} {
    set ports {}
    set netlist [open $wrap]
    set inside 0
    while {[gets $netlist line] >= 0} {
        if {[regexp "^\\s*module\\s+$block_cell\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $line -> direction range names]} {
            foreach name [split [string map {" " ""} $names] ,] {
                lappend ports [list $direction $range $name]
            }
        }
    }
    close $netlist
    if {![llength $ports]} {
        puts "FAIL  no ports of $block_cell in $wrap"
        exit 1
    }
    set wrapper_file [file join [env_or WORK_DIR .] ${block_cell}_wrapper.v]
    set text "module ${block_cell}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);\n"
    foreach port $ports {
        lassign $port direction range name
        append text "  $direction $range $name;\n"
    }
    append text "  $block_cell u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);\n"
    append text "endmodule\n"
    set handle [open $wrapper_file w]
    puts -nonewline $handle $text
    close $handle
    read_verilog $wrapper_file
    set top ${block_cell}_wrapper
} else {
    set top $::env(TOP)
}
link_design $top

# PARASITICS
# The block's own SPEF goes under the path of each instance, or on the whole design when the
# block is the top.
set blocks [get_cells -hierarchical -quiet -filter "ref_name == $block_cell"]
if {$block_spef ne ""} {
    if {$top eq $block_cell} {
        read_spef $block_spef
    } else {
        if {![llength $blocks]} {
            puts "FAIL  no instance of $block_cell for $block_spef"
            exit 1
        }
        foreach block $blocks {
            read_spef -path [get_full_name $block] $block_spef
        }
    }
}
if {$top_spef ne ""} {
    read_spef $top_spef
}

# PORT REFERENCE
# The top's constraints refer each port budget to the register nearest the mean clock arrival. In
# the flat session the tile's flops are candidates too, and the choice would differ from the model
# session's. So the model session writes its choice for each clock to REFERENCE_OUT, and the flat
# session takes exactly those registers from REFERENCE_IN. Both read copies of the constraints in
# which every at_mean_arrival call goes to port_reference instead.
set reference_out [env_or REFERENCE_OUT ""]
set references {}
set applied {}
if {$reference_in ne ""} {
    set handle [open $reference_in]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] clock pin
        dict set references $clock $pin
    }
    close $handle
    if {![dict size $references]} {
        puts "FAIL  no reference register in $reference_in"
        exit 1
    }
}

proc port_reference {clock} {
    global references reference_in applied
    if {$reference_in eq ""} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            puts "FAIL  no reference register for $clock (at_mean_arrival gave '$words')"
            exit 1
        }
        set name [get_full_name [lindex $words $at+1]]
        if {[dict exists $references $clock] && [dict get $references $clock] ne $name} {
            puts "FAIL  two reference registers for $clock: [dict get $references $clock] and $name"
            exit 1
        }
        dict set references $clock $name
    } else {
        if {![dict exists $references $clock]} {
            puts "FAIL  no reference register for $clock in $reference_in"
            exit 1
        }
        set name [dict get $references $clock]
        set pin [lsearch -inline -exact -index 1 [lmap pin [get_pins -quiet $name] {list $pin [get_full_name $pin]}] $name]
        if {$pin eq ""} {
            puts "FAIL  reference register $name of $clock is not in this design"
            exit 1
        }
        set words [list -clock $clock -reference_pin [lindex $pin 0]]
    }
    dict incr applied $clock
    return $words
}

# Copies of an SDC file and of the SDC files that it sources, with port_reference in place of
# at_mean_arrival. Returns the copy's path and the number of calls replaced.
proc reference_copy {file directory} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set calls [regsub -all {\[at_mean_arrival\s} $text {[port_reference } text]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*source\s+)(\S+\.sdc)\s*$} $line -> head sourced]} {
            lassign [reference_copy $sourced $directory] sourced calls_inside
            incr calls $calls_inside
            set line $head$sourced
        }
        lappend lines $line
    }
    if {[regexp -line {^[^#]*at_mean_arrival.*$} [join $lines \n] left]} {
        puts "FAIL  $file calls at_mean_arrival in a form that port_reference can't replace: $left"
        exit 1
    }
    set copy [file join $directory [file tail $file]]
    set handle [open $copy w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    return [list $copy $calls]
}

# CONSTRAINTS
# The port budgets of the constraints follow the built clock tree.
set ::clock_tree_built 1
if {$reference_in eq "" && $reference_out eq ""} {
    foreach file $::env(SDC) {
        read_sdc $file
    }
} else {
    set copies_dir [file join [env_or WORK_DIR .] constraints]
    file mkdir $copies_dir
    set calls 0
    foreach file $::env(SDC) {
        lassign [reference_copy $file $copies_dir] copy file_calls
        read_sdc $copy
        incr calls $file_calls
    }
    if {$calls == 0} {
        puts "FAIL  no at_mean_arrival call in $::env(SDC)"
        exit 1
    }
    foreach clock [dict keys $references] {
        if {![dict exists $applied $clock]} {
            puts "FAIL  reference register of $clock from $reference_in was never applied"
            exit 1
        }
    }
    if {$reference_out ne ""} {
        set handle [open $reference_out w]
        dict for {clock name} $references {
            puts $handle "$clock\t$name"
        }
        close $handle
    }

    # The session's own constraints, written back, show which register each port delay counts from.
    set written [file join $copies_dir session.sdc]
    write_sdc $written
    set handle [open $written]
    set counts {}
    foreach {match name} [regexp -all -inline -line {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} [read $handle]] {
        dict incr counts $name
    }
    close $handle
    dict for {name count} $counts {
        if {$name ni [dict values $references]} {
            puts "FAIL  $count port delays count from $name, which is no recorded reference ($written)"
            exit 1
        }
    }
    dict for {clock name} $references {
        if {![dict exists $counts $name]} {
            puts "FAIL  no port delay counts from $name, the reference register of $clock ($written)"
            exit 1
        }
        puts "reference: $clock $name, [dict get $counts $name] port delays"
    }
}
set_propagated_clock [all_clocks]
