# Top level floorplan

# Partitions as planned
foreach {name place} $partition_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Bus corridors as M7 obstructions across the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
for {set x $corridor_offset} {$x + $corridor_width <= $die_width} {set x [expr {$x + $corridor_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(($x + $corridor_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Ingress west and egress east, grouped by port
lassign $port_band low high
set west {}
set east {}
for {set port 0} {$port < 8} {incr port} {
  lappend west "ing_valid\[$port\]" "ing_ready\[$port\]" {*}[bits ing_data [expr {64 * $port}] 64]
  lappend east "egr_valid\[$port\]" "egr_ready\[$port\]" {*}[bits egr_data [expr {64 * $port}] 64]
}
place_side_pins west $west $low $high M4
place_side_pins east $east $low $high M4

# Clock, reset and scan on the south edge in a fixed order, clk at the
# mouth of the channel between the south slices
set south [concat [port_bits scan_in] scan_en scan_mode scan_clk clk rst_n [port_bits scan_out]]
set middle [expr {$die_width / 2}]
place_side_pins south $south [expr {$middle - 20}] [expr {$middle + 20}] M5
write_pin_order $build_dir/pin_order.txt
