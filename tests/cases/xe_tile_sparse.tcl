# Every third logic cell is taken out, which leaves the core about a third emptier.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
    }
    if {[incr count] % 3 == 0} {
        odb::dbInst_destroy $inst
    }
}
puts "sparse: [expr {$count / 3}] of $count cells taken out"
