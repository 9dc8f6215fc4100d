# the floorplan database with its core widened by a quarter, which leaves the starting utilization near 37%
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set extra [expr {[$core dx] / 4}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
odb::write_db [ord::get_db] $::env(CASE_ODB)
