# Die widened by one site on the east, as if the outline had moved after the floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]
