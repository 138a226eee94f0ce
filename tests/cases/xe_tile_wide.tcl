# The die is widened by a fifth, so that it is no longer twice as tall as wide.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 5}] [$die yMax]]
puts "wide: die [expr {[[$block getDieArea] dx] / 1000.0}] um wide"
