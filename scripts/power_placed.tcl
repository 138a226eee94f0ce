# Power of a placed layout (after the clock tree, before routing) on the workload, for judging a
# change before the layout is routed and signed off.
#
# Wires are estimated from the placement with the platform's layer RC, and the activity is the one
# that sign-off simulated on this layout's netlist (its activity.tcl, from a run of the power check
# on a DEF of this database). The hardened tiles have no power of their own here; they are added
# from the tile's run by scripts/power_table.py's caller. Writes one line a cell to OUT and prints
# the total of the top's cells and the SRAMs.
#
#   LEFS="..." DEF=... SDC=... LIBS="..." ACTIVITY=.../activity.tcl OUT=...tsv RC=.../setRC.tcl \
#       openroad -exit -no_init scripts/power_placed.tcl
#
# The layout comes as a DEF, since the open OpenROAD that knows the activity file's commands
# cannot read the layout tool's newer database.

foreach name {LEFS DEF SDC LIBS ACTIVITY OUT RC} {
    if {![info exists ::env($name)]} {
        puts "Error: power_placed: $name is not set"
        exit 1
    }
}
foreach path [list $::env(DEF) {*}$::env(LEFS) $::env(SDC) $::env(ACTIVITY) $::env(RC) {*}$::env(LIBS)] {
    if {![file readable $path]} {
        puts "Error: power_placed: cannot read $path"
        exit 1
    }
}

foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
source $::env(RC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACTIVITY)

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set cells 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    if {[get_property [get_lib_cells -quiet */$cell] name] eq ""} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] $cell {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
    incr cells
}
close $table
if {$cells == 0} {
    puts "Error: power_placed: no cell with a Liberty view"
    exit 1
}
puts [format "power_placed: %d cells, %.3f mW without the tiles" $cells [expr {$total * 1e3}]]
report_power -digits 6
