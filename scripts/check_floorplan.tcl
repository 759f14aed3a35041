# Floorplan check

source flow/lib/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
  flow_fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "check: $level from $database"

# Apply a deliberate fault to the loaded copy
if {[info exists ::env(CASE)]} {
  puts "check: applying $::env(CASE)"
  source $::env(CASE)
}

set failures 0
proc verdict {item passed detail} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization
set usage [utilization]
lassign $utilization_band low high
set percent [dict get $usage percent]
verdict utilization [expr {$percent >= $low && $percent <= $high}] \
  [format "%.1f%% (band %s to %s%%)" $percent $low $high]

# Macro orientation, grid and overlap
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set allowed [dict get $macro_orientations $master]
  verdict orientation [expr {[$inst getOrient] in $allowed}] \
    "[$inst getName] [$inst getOrient] (allowed $allowed)"
  lassign [$inst getLocation] x y
  verdict grid [expr {$x % $grid == 0 && $y % $grid == 0}] \
    [format "%s at %.3f %.3f" [$inst getName] [um $x] [um $y]]
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping macro pairs"

# Halo: no cell within the keep-out of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$other xMax]
        && [$other yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$other yMax]} {
      incr intruders
    }
  }
  verdict halo [expr {$intruders == 0}] \
    [format "%s: %d cells within %.1f um" [$inst getName] $intruders $macro_halo]
}

# Pin room: clear space in front of each kit macro's pin edge, up to the
# next macro or the die edge
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] eq "R0"}]
  set room [expr {$facing_west ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
  foreach other $macros {
    set next [$other getBBox]
    if {$other eq $inst || [$next yMin] >= [$box yMax] || [$next yMax] <= [$box yMin]} {
      continue
    }
    if {$facing_west && [$next xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$next xMax])}]
    } elseif {!$facing_west && [$next xMin] >= [$box xMax]} {
      set room [expr {min($room, [$next xMin] - [$box xMax])}]
    }
  }
  verdict pin_room [expr {[um $room] >= $pin_room_min}] \
    [format "%s: %.1f um in front of the pins (at least %.1f)" [$inst getName] [um $room] $pin_room_min]
}

# Channels between partitions and to the die edge
if {[llength $partitions] > 0} {
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set gaps [dict create \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set next [$other getBBox]
      set beside [expr {[$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]}]
      set above [expr {[$next xMin] < [$box xMax] && [$box xMin] < [$next xMax]}]
      if {$beside && [$next xMax] <= [$box xMin]} {
        dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$next xMax])}]
      }
      if {$beside && [$next xMin] >= [$box xMax]} {
        dict set gaps east [expr {min([dict get $gaps east], [$next xMin] - [$box xMax])}]
      }
      if {$above && [$next yMax] <= [$box yMin]} {
        dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$next yMax])}]
      }
      if {$above && [$next yMin] >= [$box yMax]} {
        dict set gaps north [expr {min([dict get $gaps north], [$next yMin] - [$box yMax])}]
      }
    }
    set faces [expr {[dict exists $logic_faces $name] ? [dict get $logic_faces $name] : {}}]
    dict for {side gap} $gaps {
      if {$side in $faces} {
        continue
      }
      verdict channel [expr {[um $gap] <= $channel_max}] \
        [format "%s %s: %.3f um (at most %.1f)" $name $side [um $gap] $channel_max]
    }
  }
}

# M7 bus corridors
if {[info exists corridor_pitch]} {
  set m7 [$tech findLayer M7]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend corridors [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set corridors [lsort -integer -index 0 $corridors]
  set expected [expr {int(floor(($die_width - $corridor_offset - $corridor_width) / $corridor_pitch)) + 1}]
  verdict corridor_count [expr {[llength $corridors] == $expected}] \
    "[llength $corridors] M7 obstructions (expected $expected)"
  set blocked 0.0
  foreach corridor $corridors {
    lassign $corridor x0 x1 y0 y1
    set slot [expr {round(([um $x0] - $corridor_offset) / $corridor_pitch)}]
    set on_pitch [expr {abs([um $x0] - $corridor_offset - $slot * $corridor_pitch) < 0.001}]
    set width [um [expr {$x1 - $x0}]]
    set full [expr {$y0 <= [$die yMin] && $y1 >= [$die yMax]}]
    verdict corridor [expr {$on_pitch && abs($width - $corridor_width) < 0.001 && $full}] \
      [format "%.3f to %.3f um, %s, %s" [um $x0] [um $x1] \
         [expr {$on_pitch ? "on the pitch" : "off the pitch"}] \
         [expr {$full ? "full height" : "short"}]]
    set blocked [expr {$blocked + $width}]
  }
  set share [expr {100.0 * $blocked / $die_width}]
  verdict corridor_share [expr {$share >= 32.0 && $share <= 35.0}] \
    [format "%.1f%% of the M7 tracks reserved (a third)" $share]
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [regsub {\[\d+\]$} [$bterm getName] {}]
  set planned {}
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    lappend unplanned [$bterm getName]
  } elseif {[pin_side $bterm] ne $planned} {
    lappend misplaced "[$bterm getName]:[pin_side $bterm]"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] \
  "[llength $misplaced] on the wrong side [lrange $misplaced 0 3], [llength $unplanned] unplanned [lrange $unplanned 0 3]"

# Routing layers
set routing_low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set routing_high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {"$routing_low-$routing_high" eq $signal_layers}] \
  "$routing_low-$routing_high stored (planned $signal_layers)"
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName]:[$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "[$bterm getName]:[[$box getTechLayer] getName]"
      }
    }
  }
}
verdict top_layer [expr {[llength $above] == 0}] \
  "[llength [lsort -unique $above]] shapes above $top_layer [lrange [lsort -unique $above] 0 3]"

# Scan chains, traced from scan_in through scan flops (QN to SI) and any
# buffers to scan_out
proc next_in_chain {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list broken {}]
}

set lengths {}
set broken {}
for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken $chain
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    lassign [next_in_chain $net] kind item
    if {$kind eq "flop"} {
      incr length
      set net NULL
      foreach output [$item getITerms] {
        if {[[$output getMTerm] getName] in {QN Q}} {
          set net [$output getNet]
        }
      }
      if {$net eq "NULL" || $length > 100000} {
        set kind broken
      }
    }
    if {$kind ne "flop"} {
      break
    }
  }
  if {$kind ne "end" || $length == 0} {
    lappend broken $chain
  } else {
    lappend lengths $length
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chain_count}] \
  "[llength $lengths] stitched of $scan_chain_count, broken [lrange $broken 0 5]"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict scan_length [expr {$longest <= $scan_chain_limit}] "longest $longest (at most $scan_chain_limit)"
  verdict scan_balance [expr {$longest - $shortest <= max(1, int(ceil(0.05 * $longest)))}] \
    "lengths $shortest to $longest (within 5%)"
}

if {$failures > 0} {
  puts "check: $failures items FAILED"
  exit 1
}
puts "check: every item passed"
