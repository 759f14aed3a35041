# Row flops of the slice, placed beside their pins
#
# Every ingress row bit feeds the write selects of all four banks, and every
# bank's read data feeds all eight egress rows. Left to itself (run 08),
# global placement spread the 2,048 ingress row flops over the first three
# banks' columns, so that most row bits crossed one to three banks on M6 and
# the global route overflowed over the second bank. Placement regions did
# not hold the rows either (run 12). So the floorplan places the row flops
# itself: the ingress rows in the west column, the egress rows in the east
# column, each in an array of every other row, sorted by row bit so that the
# write and read selects of a bit sit together. The flops stay fixed through
# global placement, which then puts the selects beside them, and are freed
# again before legalisation.

# Bit, port and buffer of a row flop, from a name such as
# ingress\[3\].u_ingress.row\[141\]$_DFF_P_ (row index = buffer * 128 + bit)
proc row_flop_key {name} {
  if {![regexp {^(?:in|e)gress\\\[(\d+)\\\]\.u_(?:in|e)gress\.row\\\[(\d+)\\\]} $name -> port index]} {
    return {}
  }
  set bits 128
  return [list [expr {$index % $bits}] $port [expr {$index / $bits}]]
}

proc row_flops {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} {
      continue
    }
    set key [row_flop_key $name]
    if {$key ne ""} {
      lappend found [list {*}$key $inst]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $found]]]
}

# Place one side's row flops (flow/lib/arrays.tcl) and fix them for global
# placement
proc place_row_flops {prefix x_low pitch columns} {
  set flops {}
  foreach flop [row_flops $prefix] {
    lappend flops [lindex $flop 3]
  }
  place_flop_array "$prefix row" $flops $x_low $pitch $columns
}

# Place the row flops once the taps have cut the rows around the banks: a
# row that holds placed cells is not cut (ODB-0386), and rows ran through
# the banks. Ingress rows go west of the first bank, egress rows east of the
# last, each in twelve columns.
proc after_taps {} {
  global row_west_x row_west_pitch row_east_pitch macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set east 0
  foreach bank [find_macros fakeram_256x128] {
    set east [expr {max($east, [[[$block findInst $bank] getBBox] xMax])}]
  }
  place_row_flops ingress $row_west_x $row_west_pitch 12
  place_row_flops egress [expr {$east / double($dbu) + $macro_halo + 0.5}] $row_east_pitch 12
}

# Free the row flops after global placement, for legalisation and repair
proc is_row_flop {name} {
  return [expr {[row_flop_key $name] ne ""}]
}

proc after_global_placement {} {
  free_flop_arrays row is_row_flop
}
