# Pointer bank pushed into its logic column
# expect: halo

set bank [[ord::get_db_block] findInst [lindex [lsort -dictionary [find_macros fakeram_256x64]] 0]]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
