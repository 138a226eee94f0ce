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
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SDC) $top_spef $block_spef $wrap] {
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

# CONSTRAINTS
# The port budgets of the constraints follow the built clock tree.
set ::clock_tree_built 1
foreach file $::env(SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
