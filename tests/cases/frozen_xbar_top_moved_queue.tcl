# Queueing partition moved one M4 track north
# expect: macros

set queue [[ord::get_db_block] findInst u_queue]
set status [$queue getPlacementStatus]
lassign [$queue getLocation] x y
$queue setPlacementStatus PLACED
$queue setLocation $x [expr {$y + 48}]
$queue setPlacementStatus $status
