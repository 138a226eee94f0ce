# The east tile is moved 10 um further east, which widens its channel to about 40 um.
set block [ord::get_db_block]
set tile [$block findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 10000}] $y
$tile setPlacementStatus FIRM
puts "wide channel: u_tile3 moved 10 um east"
