# Bank turned on its side
# expect: orientation

set bank [lindex [lsort -dictionary [find_macros fakeram_256x128]] 1]
set inst [[ord::get_db_block] findInst $bank]
$inst setPlacementStatus PLACED
$inst setOrient R90
