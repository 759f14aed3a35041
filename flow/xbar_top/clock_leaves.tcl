# Clock leaves split by span

# A clock net whose registers spread further than max_span along x or y
# gets copies of its driver, one for each run of registers along that axis,
# each placed at its run's centre and fed from the driver's own input. The
# registers keep the same number of stages. In the drop revision's top one
# BUFx8 leaf clocked 25 reply registers spread over 90 um of the south
# channel, and its far registers saw 66.7 ps of clock slew at TT against
# 60 (run 29).
proc split_wide_clock_nets {max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_span * $dbu}]
  set wide {}
  foreach net [$block getNets] {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set clock_loads [lmap load $loads {
      expr {[[[lindex $load 2] getMTerm] getName] in {CLK clk} ? 1 : 0}
    }]
    if {$driver eq {} || [llength $loads] < 2 || 1 ni $clock_loads} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set xs [lmap item $loads {lindex $item 0}]
    set ys [lmap item $loads {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($span_x, $span_y)}]
    if {$span > $limit} {
      lappend wide [list $net $driver $loads [expr {$span_x >= $span_y ? 0 : 1}] $span]
    }
  }

  set index 0
  foreach item $wide {
    lassign $item net driver loads axis span
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input_net {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq {} || $input_net eq "NULL"} {
      continue
    }
    set loads [lsort -integer -index $axis $loads]
    set runs [expr {int(ceil($span / double($limit)))}]
    set size [expr {([llength $loads] + $runs - 1) / $runs}]
    puts [format "clock leaves: %s, %d loads over %.1f um, %d runs" [$net getName] \
            [llength $loads] [expr {$span / double($dbu)}] $runs]

    # Move the driver to the first run, and give each later run a copy
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set run [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $run {lindex $load 0}]] / double([llength $run]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / double([llength $run]))}]
      if {$first == 0} {
        $driver_inst setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block $master clock_leaf_copy_$index]
      set copy_net [odb::dbNet_create $block clock_leaf_copy_net_$index]
      incr index
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      foreach load $run {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }
  puts "clock leaves: $index driver copies on [llength $wide] nets wider than $max_span um"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
