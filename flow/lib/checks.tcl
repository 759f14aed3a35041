# Flow checks

proc flow_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Read the constraints with every STA warning fatal, so that a name that
# matches nothing stops the run.
proc read_constraints {path} {
  global report_dir
  if {![file exists $path]} {
    flow_fail "missing constraints $path"
  }
  set log $report_dir/sdc_read.log
  log_begin $log
  set failed [catch {read_sdc $path} message]
  log_end
  if {$failed} {
    flow_fail "reading $path: $message"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set problems [regexp -all -inline -line {^.*(?:\[WARNING STA-|\[ERROR |Warning:|Error:).*$} $text]
  if {[llength $problems] > 0} {
    puts [join $problems \n]
    flow_fail "[llength $problems] warnings while reading $path"
  }
  puts "constraints: $path read clean"
}

# Read the constraints on a routed block's extracted wires, at each corner
# loaded. The port budgets count from the register nearest the mean clock
# arrival, which the constraints measure when they are read; sign-off reads
# its parasitics first. Read before the wires, the slice's budgets counted
# from a register 11.6 ps later than sign-off's, and the flow read +11.3 ps
# of hold at FF on scan_in[2] where sign-off read -0.26 ps (run 23). The
# wires are read again afterwards, since a net's reduced model, once made
# for an arrival, would not take a later load.
proc read_constraints_on_spef {spef} {
  global sdc_file timing_corners
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc_file
  free_scan_enable
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

proc check_constrained {} {
  global report_dir
  set log $report_dir/check_setup.log
  log_begin $log
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  log_end
  set channel [open $log]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    flow_fail "check_setup is not clean, see $log"
  }
  puts "constraints: every endpoint constrained"
}

# Macros: placed, inside the die, on the manufacturing grid, in an allowed
# orientation, apart
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      flow_fail "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      flow_fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    set master [[$inst getMaster] getName]
    set allowed [dict get $orientations $master]
    if {[$inst getOrient] ni $allowed} {
      flow_fail "macro $name is [$inst getOrient], allowed $allowed"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        flow_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance on a supply net of its kind
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 5} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins unconnected"
  }
  puts "supplies: every instance connected"
}

proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "power grid $net: $message"
    }
  }
  puts "grid: VDD and VSS connected"
}

# Utilization: standard cells with taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}
              && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create core $core_area cells $cell_area macros $macro_area \
            percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Share of SLVT among logic cells (taps and macros aside)
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # Taps, end caps and fillers are no logic: the top's finishing report
    # counted 815,448 cells with its fillers
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $logic $slvt [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]]
}
