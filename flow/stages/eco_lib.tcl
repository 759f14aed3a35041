# Procedures of the post-route repair (eco.tcl): it changes cells on a
# routed block, legalises only what it changed, and routes again only the
# nets that it touched

# Extract a routed database in a session of its own and return its worst
# setup and hold slack, and its count of pins over the slew limit
proc routed_slack {database spef} {
  set output [exec env RC_DB=$database RC_SPEF=$spef \
                openroad -exit -no_init -threads [thread_count] flow/stages/eco_rc.tcl 2>@ stderr]
  if {![regexp {eco_rc: WS (\S+) ps, hold WS (\S+) ps, (\d+) pins over the slew limit} $output -> setup hold slews]} {
    flow_fail "no slack from the extraction of $database"
  }
  return [list $setup $hold $slews]
}

# Signal nets of the cells within a micron of the given cells
proc neighbour_nets {block cells} {
  set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set reach [$block getDbUnitsPerMicron]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets [list [expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]] $inst
  }
  set nets [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bucket_size}]
    set by [expr {[$box yMin] / $bucket_size}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $buckets [list $i $j]]} {
          continue
        }
        foreach other [dict get $buckets [list $i $j]] {
          set near [$other getBBox]
          if {[$near xMin] > [$box xMax] + $reach || [$near xMax] < [$box xMin] - $reach
              || [$near yMin] > [$box yMax] + $reach || [$near yMax] < [$box yMin] - $reach} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Signal nets named in a detailed router's violation report
proc drc_report_nets {path} {
  set block [ord::get_db_block]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# Each cell's place, orientation and master, and each net's pin count
proc note_layout {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $pin_counts]
}

# Legalise with every cell that kept its place and footprint locked, so
# that only new and resized cells move. Unlocked, the legaliser moved
# 2,220 cells of the top for 57 resized and one new, and their 2,563 nets
# all had to be routed again.
proc legalise_changed {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $cell]} {
      continue
    }
    regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {} footprint
    regsub {_ASAP7_75t_[RLS]+$} [lindex [dict get $cells $cell] 2] {} old_footprint
    if {$footprint eq $old_footprint} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The new, moved and resized cells. A threshold swap keeps the layout, so
# it needs no new wires.
proc changed_cells {block cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {} footprint
    if {![dict exists $cells $cell]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $cells $cell] location orient master
    regsub {_ASAP7_75t_[RLS]+$} $master {} old_footprint
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $footprint ne $old_footprint} {
      lappend changed $inst
    }
  }
  return $changed
}

# Take the wires off the nets of the changed cells, and off every net whose
# pin count changed, so that the router connects them again. The repair
# has already taken the wires off the nets that it changed (484 of 755 on
# the top); those are counted too. Returns the count.
proc unroute_changed {block pin_counts changed} {
  set reroute [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
      dict set reroute $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# Route the nets without wires, in at most end_iter of the router's
# iterations. Returns the router's stop message ("" when it ran to its end)
# and the count of neighbours' nets routed again.
#
# The router once stopped on an untouched flop beside new hold buffers,
# whose scan enable pin had no access point left (DRT-1231). Then the nets
# of the changed cells' neighbours within a micron are routed again too.
# Taking them in from the start rerouted half of the slice and left long
# detours (-314 ps at sign-off). On the drop queue the second pass stopped
# on DRT-1231 too (at drop_count[130]/SE, after 80 minutes); the caller
# keeps the routed block then.
#
# Violations that the router left: the wires come off the nets that they
# name and those are routed again. On run 25's queue, the second pass left
# 6 violations after rerouting 2,979 nets, and the repair was dropped.
proc route_changed {block changed report prefix {end_iter 64}} {
  set added 0
  set stopped ""
  if {[catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} {
    puts "$prefix: detailed route stopped ($message), routing the neighbours' nets again too"
    foreach net [neighbour_nets $block $changed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr added
      }
    }
    if {[catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} {
      puts "$prefix: detailed route stopped again ($message), routed block kept"
      set stopped $message
    }
  }
  for {set pass 1} {$pass <= 2 && $stopped eq "" && [detailed_route_num_drvs] > 0} {incr pass} {
    set nets [drc_report_nets $report]
    if {[llength $nets] == 0} {
      break
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$prefix: repair pass $pass routes [llength $nets] nets again after [detailed_route_num_drvs] violations"
    if {[catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} {
      puts "$prefix: detailed route stopped in repair pass $pass ($message), routed block kept"
      set stopped $message
    }
  }
  return [list $stopped $added]
}

# A keep-out box cut back so that it stays the given distance clear of the
# instance's pins, on the side away from the violation's centre; "" when
# nothing is left. Run 29's first keep-out, grown 0.3 um each way, covered
# the access of u_slice3's pin egr_lane[388] 0.26 um away, and the router
# reported its wire as a short with the keep-out.
proc clear_of_pins {inst box clearance} {
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set px0 [expr {[$pin xMin] - $clearance}]
    set py0 [expr {[$pin yMin] - $clearance}]
    set px1 [expr {[$pin xMax] + $clearance}]
    set py1 [expr {[$pin yMax] + $clearance}]
    if {$px0 >= $x1 || $px1 <= $x0 || $py0 >= $y1 || $py1 <= $y0} {
      continue
    }
    # Cut along the axis on which the pin lies further from the centre
    set dx [expr {max($px0 - $cx, $cx - $px1)}]
    set dy [expr {max($py0 - $cy, $cy - $py1)}]
    if {$dy >= $dx} {
      if {$py0 >= $cy} { set y1 $py0 } else { set y0 $py1 }
    } else {
      if {$px0 >= $cx} { set x1 $px0 } else { set x0 $px1 }
    }
    if {$x1 <= $x0 || $y1 <= $y0} {
      return ""
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Keep-outs for the router where the route stage's last violations put a
# wire too near a partition's or a macro's edge, on the violation's layer:
# the violation's box (the gap between the wire and the edge) grown by
# 0.3 um each way. A violation whose net connects to that instance is left
# alone, since the keep-out could cover its pin. Run 29's top route ended
# with one: an M4 via pad of net9787, 0.067 um from u_slice3's east edge,
# through 30 iterations and a repair pass that routed the net again.
proc violation_keepouts {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(0.3 * $dbu)}]
  set tech [ord::get_db_tech]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set keepouts {}
  foreach {- sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set instances [regexp -all -inline {inst:(\S+)} $sources]
    set nets [regexp -all -inline {net:(\S+)} $sources]
    if {[llength $instances] != 2 || [llength $nets] == 0} {
      continue
    }
    set inst [$block findInst [lindex $instances 1]]
    set layer [$tech findLayer $layer_name]
    if {$inst eq "NULL" || $layer eq "NULL"} {
      continue
    }
    set own 0
    foreach {- name} $nets {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
          set own 1
        }
      }
    }
    if {$own} {
      continue
    }
    set box [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
               [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
    set box [clear_of_pins $inst $box [expr {round(0.1 * $dbu)}]]
    if {$box eq ""} {
      continue
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
    puts "eco: keep-out on $layer_name around ($x0, $y0) - ($x1, $y1) beside [$inst getName]"
  }
  return $keepouts
}
