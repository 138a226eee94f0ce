# bus_in[5] and bus_out[5] are both lifted to half the tile's height, still level with each other.
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach name {bus_in[5] bus_out[5]} {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set lifted [odb::dbBPin_create $bterm]
    odb::dbBox_create $lifted $layer $x1 $middle $x2 [expr {$middle + $y2 - $y1}]
    $lifted setPlacementStatus PLACED
}
puts "high bus: bus_in\[5\] and bus_out\[5\] at [expr {$middle / 1000.0}] um"
