# Head registers of the queueing partition, placed by their pins
#
# Each queue's head register (10 bits, the head_cell output) is loaded from
# its pointer bank's staging row. Left to global placement (run 19), 64 of
# the 160 head registers followed their fan-in to pointer banks 0 and 1,
# 85 to 130 um from their east pins, and head_cell[18] missed its output
# budget by 3.2 ps. So the floorplan places them in an array at the east
# edge in the order of their pins (queue by queue, south to north), fixed
# through global placement and freed before legalisation, as the slice's
# row flops are. The pop registers (pop_q) stay free. In the array (run
# 21) they were the only ungated sinks at the east edge, and the tree put
# them on a leaf with registers 100 um away, which a balance buffer then
# drove at 105 ps of clock slew (TT) and 47 ps after the mean arrival.

# Queue and bit of a head register, from a name such as
# head_cell\[158\]$_DFF_P_ (queue = bit / 10)
proc port_register_key {name} {
  if {[regexp {^head_cell\\\[(\d+)\\\]\$} $name -> index]} {
    return [list [expr {$index / 10}] [expr {$index % 10}]]
  }
  return {}
}

proc is_port_register {name} {
  return [expr {[port_register_key $name] ne ""}]
}

proc after_taps {} {
  global die_width head_array_width head_array_columns
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key [port_register_key [$inst getName]]
    if {$key ne ""} {
      lappend found [list {*}$key $inst]
    }
  }
  set expected [expr {16 * 10}]
  if {[llength $found] != $expected} {
    flow_fail "heads: [llength $found] head registers, expected $expected"
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {
    lappend flops [lindex $entry 2]
  }
  set pitch [expr {$head_array_width / double($head_array_columns)}]
  place_flop_array head $flops [expr {$die_width - 1.0 - $head_array_width}] \
    $pitch $head_array_columns
}

proc after_global_placement {} {
  free_flop_arrays head is_port_register
}
