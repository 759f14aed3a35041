# Pointer bank 2 moved one macro grid step east
# expect: macros

set bank [[ord::get_db_block] findInst u_pointer_bank2.u_sram.u_macro]
set status [$bank getPlacementStatus]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 432}] $y
$bank setPlacementStatus $status
