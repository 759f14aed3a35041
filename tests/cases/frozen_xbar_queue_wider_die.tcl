# Die one site wider than the base's
# expect: outline

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
