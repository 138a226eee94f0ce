# Setup and hold through each named cell (a spare that a fix or dry run put to use), on sign-off's
# export of the routed level and its extraction of one corner, under the functional constraints:
# the worst path into each of the cell's data inputs and the worst path out of its outputs.
# Writes one line a path and fails if a cell is missing or has no timed path.
foreach name {LIBERTY NETLIST SPEF SDC DESIGN CELLS CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL  $name is not set"; exit 1 }
}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file]} { puts "FAIL  missing input $file"; exit 1 }
}
foreach file $::env(LIBERTY) { read_liberty $file }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc ::path_line {kind side cell path} {
    if {$path eq ""} {
        puts "FAIL  $::env(CORNER) $kind $side $cell: no timed path"
        return 1
    }
    puts [format "%s %-5s %-4s %-40s %+.3f ns  %s -> %s" $::env(CORNER) $kind $side $cell [expr {[$path slack] * 1e9}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    return 0
}

set failed 0
foreach name $::env(CELLS) {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        puts "FAIL  $name is no cell of $::env(DESIGN)"
        incr failed
        continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach {kind delay} {setup max hold min} {
        # A register's inputs end paths; a gate's are passed through.
        set into [lindex [sta::find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$into eq ""} {
            set into [lindex [sta::find_timing_paths -through $inputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        }
        set from [lindex [sta::find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        incr failed [::path_line $kind into $name $into]
        incr failed [::path_line $kind from $name $from]
    }
}
if {$failed} {
    puts "FAIL  $failed paths missing"
    exit 1
}
