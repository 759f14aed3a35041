# Top signal wire run up the first M7 corridor
# expect: corridor_wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet rst_n]
set x [expr {round(($corridor_offset + $corridor_width / 2) * $dbu)}]

# Add to the net's own route, or start one on an unrouted copy
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x [expr {50 * $dbu}]
$encoder addPoint $x [expr {90 * $dbu}]
$encoder end
