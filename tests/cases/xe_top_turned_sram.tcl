# The first deskew SRAM is turned to face south.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set sram [lindex [lsort -dictionary -index 0 $srams] 0 1]
$sram setPlacementStatus PLACED
$sram setOrient [expr {[$sram getOrient] eq "MX" ? "R0" : "MX"}]
$sram setPlacementStatus FIRM
puts "turned SRAM: [$sram getName] now [$sram getOrient]"
