# Slew repair stage on the repaired block

source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

proc write_summary {setup_before hold_before slews_before setup_after hold_after slews_after note} {
  global report_dir
  set summary [open $report_dir/eco_slew.rpt w]
  puts $summary [format "repaired_worst_ps %.1f" $setup_before]
  puts $summary [format "repaired_hold_ps  %.1f" $hold_before]
  puts $summary [format "slew_pins_before  %d" $slews_before]
  puts $summary [format "kept_worst_ps     %.1f" $setup_after]
  puts $summary [format "kept_hold_ps      %.1f" $hold_after]
  puts $summary [format "kept_slew_pins    %d" $slews_after]
  puts $summary [format "eco_slew          %s" $note]
  puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
  close $summary
}

# Pins still over the slew limit on the repaired block's extracted wires.
# The repair buffers on its own estimates of the rerouted nets, and on run
# 30's top it left three: a partition input 79 um of wire from a BUFx24
# (89 ps against the view's 80), another partition input 70 um from a
# BUFx4f, and a buffer input at the end of 213 um of channel from a BUFx3
# (343 ps against 320).
lassign [routed_slack $build_dir/5_eco.odb $build_dir/5_eco_slew_in.spef] setup_before hold_before slews_before
puts [format "eco_slew: repaired block WS %.1f ps, hold WS %.1f ps, %d pins over the slew limit" \
        $setup_before $hold_before $slews_before]
if {$slews_before == 0} {
  file copy -force $build_dir/5_eco.odb $build_dir/5_eco_slew.odb
  write_summary $setup_before $hold_before 0 $setup_before $hold_before 0 "not needed"
  puts "eco_slew: not needed, [format %.0f [stage_seconds]] s"
  exit
}

read_timing_libraries {ss ff}
read_db $build_dir/5_eco.odb
set_flow_derates
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints_on_spef $build_dir/5_eco_slew_in.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the pins over the limit from the slew report
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set pins {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend pins $name
  }
}
set pins [lsort -unique $pins]
if {[llength $pins] == 0} {
  flow_fail "eco_slew: $slews_before pins over the slew limit but none read from the report"
}

# The point halfway from a driver to its load, moved out of any partition
# or macro that it lies in, to 1 um beyond that block's nearest edge (um)
proc open_point {driver_x driver_y load_x load_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $dbu
  set x [expr {($driver_x + $load_x) / 2.0}]
  set y [expr {($driver_y + $load_y) / 2.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Buffer each load pin over the limit halfway along from its driver. The
# slew at the end of a long wire grows with the square of its length, so
# the half that the new buffer drives, and the half before it, both end
# well under the limit.
lassign [note_layout $block] cells pin_counts
set_global_routing_layers
global_route -start_incremental
set index 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    puts "eco_slew: $name is not an input pin, left as it is"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco_slew: $name has no single driver, left as it is"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  set location [open_point $driver_x $driver_y $load_x $load_y]
  insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R \
    -location $location -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  puts [format "eco_slew: %s buffered at (%.1f, %.1f) um" $name {*}$location]
  incr index
}
if {$index == 0} {
  global_route -end_incremental -allow_congestion
  file copy -force $build_dir/5_eco.odb $build_dir/5_eco_slew.odb
  write_summary $setup_before $hold_before $slews_before $setup_before $hold_before $slews_before \
    "no load pin to buffer, repaired block kept"
  exit
}

# Legalise the new buffers alone and route their nets
legalise_changed $block $cells
set changed_cells [changed_cells $block $cells]
set changed_nets [unroute_changed $block $pin_counts $changed_cells]
puts "eco_slew: [llength $changed_cells] cells changed, $changed_nets nets to route again"
global_route -end_incremental -allow_congestion
restore_routing_layers
global_connect
lassign [route_changed $block $changed_cells $report_dir/eco_slew_drc.rpt eco_slew \
           [expr {[info exists route_end_iter] ? $route_end_iter : 64}]] stopped added
set violations [expr {$stopped eq "" ? [detailed_route_num_drvs] : -1}]
write_db $build_dir/5_eco_slew.odb

# Keep the new block only if it routed clean, has fewer pins over the
# limit, and neither slack fell below zero or below where it stood
lassign [routed_slack $build_dir/5_eco_slew.odb $build_dir/5_eco_slew.spef] setup_after hold_after slews_after
puts [format "eco_slew: buffered WS %.1f ps, hold WS %.1f ps, %d pins over the slew limit, %d routing violations" \
        $setup_after $hold_after $slews_after $violations]
set below [expr {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)}]
if {$violations != 0 || $slews_after >= $slews_before || $below} {
  file copy -force $build_dir/5_eco.odb $build_dir/5_eco_slew.odb
  write_summary $setup_before $hold_before $slews_before $setup_before $hold_before $slews_before \
    "$index buffers, $changed_nets nets routed again, dropped"
  puts "eco_slew: buffers dropped, repaired block kept"
} else {
  write_summary $setup_before $hold_before $slews_before $setup_after $hold_after $slews_after \
    "$index buffers, [expr {$changed_nets + $added}] nets routed again"
}
puts "eco_slew: [format %.0f [stage_seconds]] s"
