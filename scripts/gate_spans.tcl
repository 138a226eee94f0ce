# SPAN OF EACH CLOCK GATE'S REGISTERS
# Reads a placed database (DB) and prints, for every sg13g2_slgcp_1, the number of sinks on its
# gated clock and how far apart in x they lie, widest first, then how many gates span more than
# REACH um (default 151.2, the tree builder's buffer reach on the top). Run it on a database from
# before the tree, where each gate still drives all of its registers.
#
#     DB=<placed odb> [REACH=151.2] <layout tool> -exit -no_init scripts/gate_spans.tcl
#
# The layout tool must read the database's schema: tools/README.rst names the one that wrote it.
read_db $::env(DB)
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 151.2}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rows {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set xs {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend xs [lindex [[$iterm getInst] getLocation] 0]
        }
    }
    if {[llength $xs] == 0} {
        puts "Error: gate [$gate getName] drives no sink"
        exit 1
    }
    set xs [lsort -integer $xs]
    lappend rows [list [$gate getName] [llength $xs] [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]]
}
if {[llength $rows] == 0} {
    puts "Error: no clock gate in the database"
    exit 1
}
set wide 0
foreach row [lsort -real -decreasing -index 2 $rows] {
    puts [format "%-64s %4d sinks %8.1f um" {*}$row]
    if {[lindex $row 2] > $reach} {
        incr wide
    }
}
puts [format "gate spans: %d gates, %d over %.1f um" [llength $rows] $wide $reach]
