# Buffer slice floorplan

# Banks in a row, pins west, each with a logic column in front of its pins
set banks [lsort -dictionary [find_macros fakeram_256x128]]
set bank_width [macro_width fakeram_256x128]
set column [expr {($die_width - [llength $banks] * $bank_width) / ([llength $banks] + 1)}]
set index 0
foreach bank $banks {
  set x [expr {($index + 1) * $column + $index * $bank_width}]
  place_macro -macro_name $bank -location [list [snap $x $macro_x_grid] $bank_y] -orientation R0 -exact
  incr index
}

# Ingress lanes west, grouped by port
set west {}
for {set port 0} {$port < 8} {incr port} {
  lappend west "ing_valid\[$port\]" "ing_buf\[$port\]"
  lappend west {*}[bits ing_beat [expr {3 * $port}] 3]
  lappend west {*}[bits ing_lane [expr {16 * $port}] 16]
}
place_side_pins west $west 1.0 [expr {$die_height - 1.0}] M4

# Egress lanes east
place_side_pins east [port_bits egr_lane] 1.0 [expr {$die_height - 1.0}] M4

# Commands, clock, reset and scan on the south edge: write commands to the
# west half, read and shift commands to the east half, clock in the middle.
# Each chain's scan_in and scan_out pins sit together under its own strip
# of flops, which keeps the last flop near its scan_out pin.
set south {}
foreach port {cmd_valid cmd_write cmd_row cmd_port cmd_buf} {
  lappend south {*}[port_bits $port]
}
lappend south clk rst_n scan_en
foreach port {cmd_mask cmd_load_buf cmd_shift cmd_shift_buf cmd_shift_beat} {
  lappend south {*}[port_bits $port]
}
set chains {}
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  lappend chains [list $scan_in $scan_out]
}
place_side_pins south [spread_among $south $chains] 1.0 [expr {$die_width - 1.0}] M5
