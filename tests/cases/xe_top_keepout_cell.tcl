# A logic cell is moved into the middle of the south-east keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        break
    }
}
$inst setLocation [expr {[$die xMax] - 125000}] [expr {[$die yMin] + 120960}]
puts "keep-out cell: [$inst getName] moved into the corner"
