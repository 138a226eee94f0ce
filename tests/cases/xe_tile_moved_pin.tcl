# bus_out[5] is lifted by one pin pitch, away from the height of bus_in[5].
set bterm [[ord::get_db_block] findBTerm {bus_out[5]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x1 [expr {$y1 + 2100}] $x2 [expr {$y2 + 2100}]
$moved setPlacementStatus PLACED
puts "moved pin: bus_out\[5\] up 2.1 um"
