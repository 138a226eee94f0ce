# One flop is put on top of another, off the legal sites.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flops [lmap entry [lsort -index 0 $flops] {lindex $entry 1}]
lassign [[lindex $flops 0] getLocation] x y
[lindex $flops 1] setLocation [expr {$x + 240}] $y
puts "overlap: [[lindex $flops 1] getName] moved onto [[lindex $flops 0] getName]"
