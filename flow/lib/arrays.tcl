# Flop arrays that a level places itself before global placement
#
# A level lists flops in the order in which they should lie (bottom to top,
# west to east within a row). They are spread over an array of columns on
# every other row, fixed for global placement so that their logic gathers
# beside them, and freed again before legalisation.

# Sites for an array of flops: columns from x_low at a pitch, on every other
# row that spans them, bottom to top, west to east within a row
proc array_sites {x_low pitch columns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] x0 y0
    set left [expr {round($x_low * $dbu)}]
    set right [expr {round(($x_low + $pitch * $columns) * $dbu)}]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      lappend lines [list $y0 [$row getOrient] $x0]
    }
  }
  set lines [lsort -integer -index 0 $lines]
  set sites {}
  set index 0
  foreach line $lines {
    lassign $line y orient x0
    if {$index % 2 == 0} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($x_low + $column * $pitch) * $dbu)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        lappend sites [list $x $y $orient]
      }
    }
    incr index
  }
  return $sites
}

# Spread the flops (instances, in order) evenly over the array and fix them
proc place_flop_array {label flops x_low pitch columns} {
  set sites [array_sites $x_low $pitch $columns]
  if {[llength $flops] == 0} {
    flow_fail "arrays: no $label flops"
  }
  if {[llength $sites] < [llength $flops]} {
    flow_fail "arrays: [llength $flops] $label flops but only [llength $sites] sites"
  }
  set step [expr {double([llength $sites]) / [llength $flops]}]
  set index 0
  foreach inst $flops {
    lassign [lindex $sites [expr {int($index * $step)}]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "arrays: [llength $flops] $label flops fixed in $columns columns from x $x_low um"
}

# Free the fixed flops whose names the filter accepts; none found is an error
proc free_flop_arrays {label filter} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [{*}$filter [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "arrays: $freed $label flops freed after global placement"
  if {$freed == 0} {
    flow_fail "arrays: no fixed $label flops found after global placement"
  }
}
