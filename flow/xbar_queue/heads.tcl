# Head and pop registers of the queueing partition, placed by their pins
#
# Each queue's head register (10 bits, the head_cell output) is loaded from
# its pointer bank's staging row, and its pop register (pop_q) takes the
# pop_valid input. Left to global placement (run 19), 64 of the 160 head
# registers followed their fan-in to pointer banks 0 and 1, 85 to 130 um
# from their east pins, and head_cell[18] missed its output budget by
# 3.2 ps; pop_q[1] missed its input budget by 5.0 ps on a clock leaf that
# served the bank. So the floorplan places both in an array at the east
# edge in the order of their pins (queue by queue, south to north), fixed
# through global placement and freed before legalisation, as the slice's
# row flops are.

# Queue and bit of a head or pop register, from names such as
# head_cell\[158\]$_DFF_P_ (queue = bit / 10) and pop_q\[3\]$_SDFF_PN0_
proc port_register_key {name} {
  if {[regexp {^head_cell\\\[(\d+)\\\]\$} $name -> index]} {
    return [list [expr {$index / 10}] [expr {$index % 10 + 1}]]
  }
  if {[regexp {^pop_q\\\[(\d+)\\\]\$} $name -> queue]} {
    return [list $queue 0]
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
  set expected [expr {16 * 11}]
  if {[llength $found] != $expected} {
    flow_fail "heads: [llength $found] head and pop registers, expected $expected"
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {
    lappend flops [lindex $entry 2]
  }
  set pitch [expr {$head_array_width / double($head_array_columns)}]
  place_flop_array "head and pop" $flops [expr {$die_width - 1.0 - $head_array_width}] \
    $pitch $head_array_columns
}

proc after_global_placement {} {
  free_flop_arrays "head and pop" is_port_register
}
