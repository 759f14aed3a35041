# Valid pins of ingress ports 0 and 1 swapped
# expect: pin_order

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set places {}
foreach name {ing_valid[0] ing_valid[1]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend places [list [[$box getTechLayer] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
                    [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
}

# Move each pin to the other's place
foreach name {ing_valid[1] ing_valid[0]} place $places {
  lassign $place layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}
