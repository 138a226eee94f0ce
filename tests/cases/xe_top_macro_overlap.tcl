# The first dump buffer is put on top of the second.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend buffers [list [$inst getName] $inst]
    }
}
set buffers [lmap entry [lsort -index 0 $buffers] {lindex $entry 1}]
set moved [lindex $buffers 0]
lassign [[lindex $buffers 1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10000}] $y
$moved setPlacementStatus FIRM
puts "macro overlap: [$moved getName] moved onto [[lindex $buffers 1] getName]"
