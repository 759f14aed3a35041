# Pin placement helpers

# Expand bus bits in index order: bits ing_lane 16 32 gives ing_lane[16..31]
proc bits {name first count} {
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# Spread groups of pins evenly through an ordered list: each group lands
# under its own share of the side
proc spread_among {base groups} {
  set merged {}
  set count [llength $groups]
  set taken 0
  for {set index 0} {$index < $count} {incr index} {
    set until [expr {int(round(($index + 0.5) * [llength $base] / double($count)))}]
    lappend merged {*}[lrange $base $taken [expr {$until - 1}]]
    lappend merged {*}[lindex $groups $index]
    set taken $until
  }
  lappend merged {*}[lrange $base $taken end]
  return $merged
}

# Every bit of a port, whatever its width
proc port_bits {name} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    set prefix "$name\["
    if {[string first $prefix $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
      lappend found [list $index $bit]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Spread pins over a span of one die side, in list order, each on a track
# of the layer. West and east run south to north, south and north run west
# to east. Positions are in microns from the die origin.
proc place_side_pins {side names low high layer_name {depth 0.192}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]

  if {$side in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low_dbu [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set usable {}
  foreach track [lsort -integer -unique $tracks] {
    if {$track >= $low_dbu && $track <= $high_dbu} {
      lappend usable $track
    }
  }

  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? [llength $usable] / $count : 1}]
  if {$step < 1} {
    flow_fail "$count pins do not fit $low..$high um on the $side side ($layer_name)"
  }
  set first [expr {([llength $usable] - $step * ($count - 1)) / 2}]

  set die_left [expr {[$die xMin] / double($dbu)}]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      flow_fail "pin $name not found"
    }
    set track [expr {[lindex $usable [expr {$first + $index * $step}]] / double($dbu)}]
    switch $side {
      west  { set location [list [expr {$die_left + $depth / 2}] $track]; set size [list $depth $width] }
      east  { set location [list [expr {$die_right - $depth / 2}] $track]; set size [list $depth $width] }
      south { set location [list $track [expr {$die_bottom + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $track [expr {$die_top - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
    incr index
  }
}

# Fail on any pin left unplaced
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    flow_fail "[llength $missing] pins unplaced, first [lrange $missing 0 4]"
  }
}

# Pin list by side and position, for the integration notes
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {[$box xMin] == [$die xMin]} {
          set side west
          set position $y
        } elseif {[$box xMax] == [$die xMax]} {
          set side east
          set position $y
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
          set position $x
        } else {
          set side north
          set position $x
        }
        lappend rows [list $side $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set channel [open $path w]
  puts $channel [format "%-6s %-5s %-16s %-5s %10s %10s" side order pin layer x_um y_um]
  foreach side {south west east north} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
      lassign $row side position name layer x y
      puts $channel [format "%-6s %-5d %-16s %-5s %10.3f %10.3f" $side $order $name $layer $x $y]
      incr order
    }
  }
  close $channel
}
