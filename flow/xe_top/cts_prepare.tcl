# SRAM CLOCK PINS
# The tree builder would put the ten SRAMs on a macro tree of their own, clocked well ahead of the
# registers around them. Their clock pins leave the clock before the tree is built and join a leaf
# of the register tree afterwards (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 931 "clock tree: [llength $::sram_clock_pins] SRAM clock pins held apart"

# CLOCK GATE COPIES
# A gate in front of registers spread along an SRAM's pin row drives them through a subtree as wide
# as the row, and the tree then delays every other branch to match it (0.7 ns with the SRAM
# wrappers' gates). Each gate whose registers lie further apart in x than one reach of a tree
# buffer gets a copy for every further group within that reach, placed at the group's centre.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round(151.2 * $dbu)}]
set copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {[$master getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }

    set groups {}
    set group {}
    foreach sink [lsort -integer -index 0 $sinks] {
        if {[llength $group] > 0 && [lindex $sink 0] - [lindex $group 0 0] > $reach} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group
    if {[llength $groups] < 2} {
        continue
    }

    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        if {$index > 0} {
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 2] disconnect
                [lindex $sink 2] connect $net
            }
            $copy setPlacementStatus PLACED
            $copy setLocation $x $y
            incr copies
        } else {
            $gate setLocation $x $y
        }
        incr index
    }
}
global_connect
detailed_placement
utl::info FLW 934 "clock tree: $copies clock gate copies for registers more than 151.2 um apart"
