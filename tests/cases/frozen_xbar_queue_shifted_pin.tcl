# desc_valid[0] moved one M4 track north on the west edge
# expect: pins

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set box [lindex [[lindex [[$block findBTerm {desc_valid[0]}] getBPins] 0] getBoxes] 0]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
place_pin -pin_name {desc_valid[0]} -layer M4 \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2 + $pitch) / $dbu}]] \
  -pin_size [list [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]] -placed_status
