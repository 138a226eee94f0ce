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
