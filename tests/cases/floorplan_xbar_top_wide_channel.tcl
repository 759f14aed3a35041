# Queue moved 1 um south, widening the channel below the north slices
# expect: channel

set queue [[ord::get_db_block] findInst u_queue]
lassign [$queue getLocation] x y
$queue setPlacementStatus PLACED
$queue setLocation $x [expr {$y - [[ord::get_db_block] getDbUnitsPerMicron]}]
