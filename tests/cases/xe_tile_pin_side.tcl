# scan_en leaves the south edge for the middle of the west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set west [lindex [[lindex [[$block findBTerm {bus_in[0]}] getBPins] 0] getBoxes] 0]
set bterm [$block findBTerm scan_en]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set moved [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $moved [$west getTechLayer] [$west xMin] $y [$west xMax] [expr {$y + [$west yMax] - [$west yMin]}]
$moved setPlacementStatus PLACED
puts "pin side: scan_en moved to the west edge"
