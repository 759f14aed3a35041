# Register clock balancing

# The tree builder clocks the ungated registers about 100 ps ahead of the
# registers behind clock gates, which are most of them. Delay the early
# leaves with buffers in front of their registers until every register is
# within the tolerance of the median arrival at the slow corner. Macros and
# clock gates keep their early clock.
proc register_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend arrivals [list $arrival $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

proc balance_register_clocks {tolerance buffer_cell steps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set step 1} {$step <= $steps} {incr step} {
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals]
    set count [llength $arrivals]
    set median [lindex $arrivals [expr {$count / 2}] 0]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]

    # Group the early clock pins by net
    set early [dict create]
    foreach item $arrivals {
      lassign $item arrival pin
      if {$arrival >= $median - $tolerance} {
        break
      }
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
    puts [format "clock balance: step %d, %d registers, median %.1f ps, spread %.1f ps, %d early nets" \
            $step $count $median $spread [dict size $early]]
    if {[dict size $early] == 0} {
      return
    }

    # Buffer each early group at its centre, in runs of at most
    # balance_group_max registers along x. One BUFx4 for a whole leaf's 24
    # early registers, one of them 30 um from the rest, gave the slice's
    # worst clock slew, 59.59 ps at TT against 60 (run 23). Explicit names
    # avoid a crash in insert_buffer's own naming.
    set group_max [expr {[info exists ::balance_group_max] ? $::balance_group_max : 12}]
    set index 0
    dict for {net pins} $early {
      set placed {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        lappend placed [list $pin_x $pin_y $pin]
      }
      set placed [lsort -integer -index 0 $placed]
      set runs [expr {([llength $placed] + $group_max - 1) / $group_max}]
      set size [expr {([llength $placed] + $runs - 1) / $runs}]
      for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        set group_pins {}
        foreach item $group {
          lassign $item pin_x pin_y pin
          set x [expr {$x + $pin_x}]
          set y [expr {$y + $pin_y}]
          lappend group_pins $pin
        }
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        insert_buffer -net $net -load_pins $group_pins -buffer_cell $buffer_cell -location $location \
          -buffer_name clock_balance_${step}_$index -net_name clock_balance_net_${step}_$index
        incr index
      }
    }
    detailed_placement
  }
  puts "clock balance: stopped after $steps steps"
}

# Clock buffers next to a supply strap. A partition's rails reach the M5
# straps only where a strap crosses its row, and a strap in a macro's halo
# crosses none: run 17's worst static drop in the slice (1.42%) was a
# BUFx12f of the tree at the edge of a column between banks, 5.2 um along
# the rails from the column's one strap of each net. Move each clock buffer
# whose centre lies further than max_distance from a strap that crosses its
# row onto that strap; the legaliser then settles it and its neighbours.
proc clock_buffers_to_straps {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {int($max_distance * $dbu)}]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]
        || ![regexp {^(clkbuf_|clock_balance_)} [$inst getName]]} {
      continue
    }
    incr total
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row ""
    foreach candidate $rows {
      lassign $candidate x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      continue
    }
    lassign $row x1 y1 x2 y2 site
    set best ""
    foreach strap $straps {
      lassign $strap strap_x low high
      if {$strap_x < $x1 + $width / 2 || $strap_x > $x2 - $width / 2 || $y < $low || $y > $high} {
        continue
      }
      if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
        set best $strap_x
      }
    }
    if {$best eq "" || abs($best - $x) <= $limit} {
      continue
    }
    set new_x [expr {$x1 + (($best - $width / 2 - $x1) / $site) * $site}]
    $inst setLocation $new_x [$box yMin]
    incr moved
  }
  puts "clock straps: $moved of $total clock buffers moved next to a strap"
}
