# One NAND gate of the placed tile becomes a NOR gate.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        lappend gates [list [$inst getName] $inst]
    }
}
set gate [lindex [lsort -index 0 $gates] 0 1]
$gate swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
puts "swapped gate: [$gate getName] is now sg13g2_nor2_1"
