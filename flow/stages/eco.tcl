# Post-route repair stage

source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

# Load the routed block
read_timing_libraries {ss ff}
read_db $build_dir/5_route.odb
set_flow_derates
set_flow_parasitics
set_flow_dont_use

# Time on the extracted wires. Extraction drops the router's patches from
# the database, after which the router found 1,329 broken nets and stopped,
# so it runs in a session of its own.
routed_slack $build_dir/5_route.odb $build_dir/5_route.spef
set ::clock_tree_built 1
read_constraints_on_spef $build_dir/5_route.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed WS %.1f ps, hold WS %.1f ps" $setup_before $hold_before]

set block [ord::get_db_block]
set channel [open $report_dir/route.rpt]
set route_summary [read $channel]
close $channel
if {![regexp -line {^drc_violations\s+(\d+)} $route_summary -> routed_violations]} {
  flow_fail "eco: no violation count in $report_dir/route.rpt"
}
# Pins over the slew limit on the extracted wires. The global-route
# stage repairs slew on the router's estimates, which leave out the
# coupling of neighbouring wires: run 28's routed top had 23 pins over at
# SS, the worst at the end of 237 um of M6 in a channel from a BUFx3, 59 fF
# extracted against about 42 fF estimated.
set slews_before [sta::max_slew_violation_count]
puts "eco: $slews_before pins over the slew limit, $routed_violations routing violations"
set changed_nets 0
set eco_note "not needed"
# Sign-off times each corner in a session of its own, and measures the port
# budgets from the register nearest the mean arrival at that corner; the
# flow loads both corners and takes the register nearest both means. On the
# slice the two registers were 3.9 ps apart (run 23), so hold is repaired
# here from a margin of a few picoseconds, not from zero.
set eco_hold_trigger [expr {[info exists eco_hold_trigger] ? $eco_hold_trigger : 5.0}]
set eco_setup_floor [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]

# Threshold swaps of the flops that launch the hold misses
proc swap_thresholds {database spef} {
  global eco_hold_trigger eco_setup_floor
  set output [exec env VT_DB=$database VT_SPEF=$spef VT_HOLD_TARGET=$eco_hold_trigger \
                VT_SETUP_FLOOR=$eco_setup_floor \
                openroad -exit -no_init -threads [thread_count] flow/stages/eco_vt.tcl 2>@ stderr]
  puts $output
  if {![regexp {eco_vt: (\d+) flops swapped} $output -> swaps]} {
    flow_fail "eco: no result from the threshold swaps"
  }
  return $swaps
}

# Swaps first. A routed block that misses only the hold trigger, with no
# routing violation, gets threshold swaps of its launching flops before any
# buffer goes in: a swap keeps the layout, where the buffer repair routes
# nets again. On the queueing partition (runs 25 to 27) the buffer repair
# routed 2,979 nets again for about 1.6 hours, left 6 shorts on the same 11
# nets and was dropped each time, and the block signed off on the swaps
# that followed alone (hold +0.065 ps). The swapped block is kept when its
# extracted hold is no longer negative and its setup not negative; else it
# is set aside and the repair below starts from the routed block, as it did
# before this step.
set swapped_first 0
if {$setup_before >= 0.0 && $hold_before < $eco_hold_trigger && $routed_violations == 0
    && $slews_before == 0} {
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
  set swaps [swap_thresholds $build_dir/5_eco.odb $build_dir/5_route.spef]
  if {$swaps > 0} {
    lassign [routed_slack $build_dir/5_eco.odb $build_dir/5_eco.spef] setup_swapped hold_swapped slews_swapped
    puts [format "eco: swaps first, %d flops, WS %.1f ps, hold WS %.1f ps" $swaps $setup_swapped $hold_swapped]
    if {$setup_swapped >= 0.0 && $hold_swapped >= 0.0} {
      set swapped_first $swaps
    } else {
      puts "eco: the swaps alone leave a miss, the repair starts from the routed block"
    }
  }
}

# One repair and one detailed route for every reason that needs new wires:
# timing, slew, and the routing violations that the route stage left (each
# of the router's passes covers the whole die, about 25 minutes on the top
# at 8 threads)
# When the repair is made for slew or for the route's violations, hold is
# repaired with buffers only below zero: on run 29's top (routed hold +2.1
# ps, setup +2.8 ps) the hold buffers for the 5 ps trigger put on the
# rst_n input's paths, whose setup and hold windows are both a few ps wide,
# took setup to -0.1 ps, and the repair, which had cleared all 20 slew pins
# and the route's violation, was dropped. Hold under the trigger is left to
# the threshold swaps at the end.
set wires_needed [expr {$slews_before > 0 || $routed_violations > 0}]
set hold_repair [expr {$hold_before < ($wires_needed ? 0.0 : $eco_hold_trigger)}]
set timing_repair [expr {$setup_before < 0.0 || $hold_repair}]
if {!$swapped_first && ($timing_repair || $slews_before > 0 || $routed_violations > 0)} {
  # Note each cell's place and master, and each net's pin count
  lassign [note_layout $block] cells pin_counts

  # Estimate new nets from their placement. With global-route estimates the
  # router stopped at the end of the round (RSZ-0074) on a net whose route
  # no longer reached its pins.
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
  }

  # Repair slew, then setup, then hold, and legalise the new and resized
  # cells
  set_global_routing_layers
  global_route -start_incremental
  if {$slews_before > 0} {
    # The margin covers the coupling that the new nets' estimates leave out
    repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 20}]
  }
  # Sizing and threshold swaps only: on the routed queueing partition buffer
  # removal crashed (stitchTrees), and rebuffering could not build trees from
  # the routes (RSZ-0074)
  set eco_setup_target [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
  if {$timing_repair} {
    repair_timing -setup -setup_margin $eco_setup_target \
      -max_utilization $repair_max_utilization \
      -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning
    # Hold buffers keep the setup margin that the setup repair aims at. A port
    # input that reaches an early-clocked register has a narrow window: on
    # the slice, cmd_row[11] to bank[1].u_bank.address[3] went through four
    # hold buffers, and a fifth from this repair took its setup from about
    # +29 ps to -0.02 ps at sign-off while its hold at FF stood at +18.7 ps
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $eco_setup_target \
      -max_utilization $repair_max_utilization -max_buffer_percent $repair_hold_buffer_percent
  }

  legalise_changed $block $cells
  set changed_cells [changed_cells $block $cells]
  set changed_nets [unroute_changed $block $pin_counts $changed_cells]
  # The nets of the route stage's last violations are routed again too,
  # with keep-outs where a wire came too near a partition's or a macro's
  # edge (violation_keepouts)
  set keepouts {}
  if {$routed_violations > 0} {
    foreach net [drc_report_nets $report_dir/route_drc.rpt] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed_nets
      }
    }
    set keepouts [violation_keepouts $block $report_dir/route_drc.rpt]
  }
  puts "eco: [llength $changed_cells] cells changed, $changed_nets nets to route again, [llength $keepouts] keep-outs"
  global_route -end_incremental -allow_congestion
  restore_routing_layers
  global_connect
  lassign [route_changed $block $changed_cells $report_dir/eco_drc.rpt eco \
             [expr {[info exists route_end_iter] ? $route_end_iter : 64}]] stopped added
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  incr changed_nets $added
  if {$stopped ne ""} {
    set router_stopped $stopped
  }
  set eco_note "$changed_nets nets routed again"
}
if {$swapped_first} {
  # 5_eco.odb and 5_eco.spef hold the swapped block
  set eco_note "$swapped_first flops swapped to a higher threshold, no buffer repair"
  set violations $routed_violations
} elseif {[info exists router_stopped]} {
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
  set eco_note "router stopped twice ([lindex [split $router_stopped \n] 0]), routed block kept"
  set changed_nets 0
  set violations $routed_violations
} else {
  set violations [expr {$changed_nets > 0 ? [detailed_route_num_drvs] : $routed_violations}]
  write_db $build_dir/5_eco.odb
}

# Keep the routed block when the repair made it worse. On the slice the
# rerouted nets took detours in the crowded egress column (a 15.5 fF net
# became 55.4 fF), and sign-off read -327 ps where the flow's extraction of
# the routed block had read -30.1 ps.
set setup_after $setup_before
set hold_after $hold_before
set slews_kept $slews_before
set kept_spef $build_dir/5_route.spef
if {$swapped_first} {
  set setup_after $setup_swapped
  set hold_after $hold_swapped
  set slews_kept $slews_swapped
  set kept_spef $build_dir/5_eco.spef
} elseif {$changed_nets > 0} {
  lassign [routed_slack $build_dir/5_eco.odb $build_dir/5_eco.spef] setup_after hold_after slews_after
  set kept_spef $build_dir/5_eco.spef
  puts [format "eco: repaired WS %.1f ps, hold WS %.1f ps, %d pins over the slew limit" \
          $setup_after $hold_after $slews_after]
  # Setup just under zero after a clean route is taken back by threshold
  # swaps on the failing paths, which need no new wires
  if {$violations == 0 && $setup_after < 0.0 && $setup_after > -10.0} {
    set output [exec env SETUP_DB=$build_dir/5_eco.odb SETUP_SPEF=$build_dir/5_eco.spef SETUP_TARGET=0.5 \
                  SETUP_HOLD_FLOOR=[expr {min($hold_after, $eco_hold_trigger)}] \
                  openroad -exit -no_init -threads [thread_count] flow/stages/eco_vt_setup.tcl 2>@ stderr]
    puts [join [regexp -all -inline -line {^eco_vt_setup: .*$} $output] \n]
    if {![regexp {eco_vt_setup: (\d+) cells swapped} $output -> setup_swaps]} {
      flow_fail "eco: no result from the setup swaps"
    }
    if {$setup_swaps > 0} {
      lassign [routed_slack $build_dir/5_eco.odb $build_dir/5_eco.spef] setup_after hold_after slews_after
      puts [format "eco: after setup swaps WS %.1f ps, hold WS %.1f ps" $setup_after $hold_after]
      append eco_note ", $setup_swaps cells swapped to a lower threshold"
    }
  }
  # A repair made for slew or for the route's violations may cost some
  # slack, but neither slack may fall below zero or below where it stood
  set fixed [expr {$slews_after < $slews_before || $routed_violations > 0}]
  set below [expr {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)}]
  # The router's own count must end at zero: after the neighbours' nets
  # were routed again on run 18's top, it left 29 violations that sign-off's
  # check did not show. Such a repair is dropped too.
  if {$violations > 0} {
    file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
    set eco_note "$eco_note, $violations routing violations left and dropped"
    set kept_spef $build_dir/5_route.spef
    set setup_after $setup_before
    set hold_after $hold_before
    set violations $routed_violations
  } elseif {$slews_after > $slews_before || $below
            || (!$fixed && min($setup_after, $hold_after) < min($setup_before, $hold_before))} {
    file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
    set eco_note "$eco_note, worse than routed and dropped"
    set kept_spef $build_dir/5_route.spef
    set setup_after $setup_before
    set hold_after $hold_before
    set violations $routed_violations
  } else {
    set slews_kept $slews_after
  }
}
if {$violations > 0} {
  puts "eco: WARNING the kept block holds $violations routing violations"
}

# Hold that the kept block still misses is repaired by threshold swaps of
# the launching flops, which keep the layout and need no new wires. On run
# 25's queueing partition the repair's router left 6 violations on the same
# 11 nets through both repair passes (run 26), and the block kept -1.1 ps.
if {!$swapped_first && $hold_after < $eco_hold_trigger} {
  set swaps [swap_thresholds $build_dir/5_eco.odb $kept_spef]
  if {$swaps > 0} {
    lassign [routed_slack $build_dir/5_eco.odb $build_dir/5_eco.spef] setup_after hold_after slews_kept
    puts [format "eco: after threshold swaps WS %.1f ps, hold WS %.1f ps" $setup_after $hold_after]
    set eco_note "$eco_note, $swaps flops swapped to a higher threshold"
  }
}

# Summary
set summary [open $report_dir/eco.rpt w]
puts $summary [format "routed_worst_ps   %.1f" $setup_before]
puts $summary [format "routed_hold_ps    %.1f" $hold_before]
puts $summary [format "kept_worst_ps     %.1f" $setup_after]
puts $summary [format "kept_hold_ps      %.1f" $hold_after]
puts $summary [format "eco               %s" $eco_note]
puts $summary [format "slew_pins_before  %d" $slews_before]
puts $summary [format "kept_slew_pins    %d" $slews_kept]
puts $summary [format "drc_violations    %d" $violations]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "eco: %s, %d violations, %.0f s" $eco_note $violations [stage_seconds]]
