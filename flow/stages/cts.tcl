# Clock tree stage

source flow/lib/common.tcl

# Load the placement
read_timing_libraries {ss ff}
read_db $build_dir/3_place.odb
set_flow_derates
read_constraints $sdc_file
free_scan_enable
set_flow_parasitics
set_flow_dont_use

# Estimate clock wires on M5. The platform's default of 51 ohm/um is
# the M2 figure, and the tree runs on M4 to M6.
set_wire_rc -clock -layer M5

# Drive each gated group from an LVT gate of twice the strength. The RTL's
# x1 gate added about 90 ps between the gate and its registers.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Build the tree from LVT buffers, like the flops. In a partition the
# builder's own balancing put the gated registers on a separate macro tree
# and added nine delay buffers in front of the rest, so it is turned off
# there and the registers are balanced below. The top keeps it, because it
# balances each partition's clk pin against the insertion delay that the
# partition's Liberty view gives.
set insertion_delay [expr {$cts_partition_insertion ? {} : {-no_insertion_delay}}]
repair_clock_inverters

# At the top, the builder's own balancing clocked the top's registers 823 ps
# after the root and the partitions' pins at 240 to 311 ps, and hold repair
# ran out of buffers. The tree is built without it, and the partitions'
# pins are moved ahead of a trunk below.
if {[llength $partitions] > 0} {
  set insertion_delay {-no_insertion_delay}
}

clock_tree_synthesis {*}$insertion_delay \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Feed the partitions' clk pins from the root through repeaters, and delay
# the rest of the top's tree behind a trunk of buffers until the top's
# registers meet the partitions' registers. The builder skips a net that
# already has a buffer, so all of this goes in after the tree.
if {[llength $partitions] > 0} {
  set root_net [get_nets -of_objects [get_pins u_clock_mux.u_root_mux/Y]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db_root [sta::sta_to_db_net $root_net]
  lassign [[sta::sta_to_db_pin [get_pins u_clock_mux.u_root_mux/Y]] getAvgXY] found root_x root_y
  foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_queue} {
    set iterm [[$block findInst $partition] findITerm clk]
    $iterm disconnect
    $iterm connect $db_root
  }
  estimate_parasitics -placement

  # Repeat each partition's feed about every 60 um, from its pin back
  # towards the root
  foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_queue} {
    lassign [[[$block findInst $partition] findITerm clk] getAvgXY] found pin_x pin_y
    set length [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / 60.0)))}]
    set load [get_pins $partition/clk]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {($index - 0.5) / $count}]
      set x [expr {($root_x + $fraction * ($pin_x - $root_x)) / double($dbu)}]
      set y [expr {($root_y + $fraction * ($pin_y - $root_y)) / double($dbu)}]
      insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins [list $load] \
        -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name clock_feed_${partition}_$index -net_name clock_feed_net_${partition}_$index
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      estimate_parasitics -placement
    }
  }
  set tree_loads {}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {![string match clock_feed_* [get_full_name $pin]]} {
      lappend tree_loads $pin
    }
  }
  lassign [[sta::sta_to_db_pin [lindex $tree_loads 0]] getAvgXY] found load_x load_y

  # Aim the top's registers at the partitions' mean internal arrival: each
  # pin's arrival plus the middle of its view's clock tree path
  source flow/lib/clock_balance.tcl
  set total 0.0
  foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_queue} {
    set master [[[$block findInst $partition] getMaster] getName]
    set channel [open build/$master/abstract/${master}_ss.lib]
    set text [read $channel]
    close $channel
    regexp {min_clock_tree_path;[^v]*values\("([0-9.]+)"} $text -> tree_min
    regexp {max_clock_tree_path;[^v]*values\("([0-9.]+)"} $text -> tree_max
    set total [expr {$total + [get_property [get_pins $partition/clk] arrival_max_rise] + ($tree_min + $tree_max) / 2.0}]
  }
  set target [expr {$total / 5.0}]
  for {set stage 1} {$stage <= 20} {incr stage} {
    set arrivals [register_clock_arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
    puts [format "cts: top registers at %.1f ps, partitions' registers at %.1f ps" $median $target]
    if {$median >= $target - 15.0} {
      break
    }
    insert_buffer -net [get_full_name [get_nets -of_objects [lindex $tree_loads 0]]] -load_pins $tree_loads \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]] \
      -buffer_name clock_trunk_$stage -net_name clock_trunk_net_$stage
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_queue} {
    puts [format "cts: %s/clk at %.1f ps" $partition [get_property [get_pins $partition/clk] arrival_max_rise]]
  }
}

source flow/lib/clock_balance.tcl
balance_register_clocks $cts_balance_tolerance $cts_balance_buffer 10

# Time against the tree: the port budgets count from the clock arrival at
# the registers, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable
estimate_parasitics -placement
tee -file $report_dir/cts_skew.rpt -quiet {report_clock_skew}
tee -file $report_dir/cts_skew.rpt -append -quiet {report_clock_latency}
puts [format "cts: before repair WS %.1f ps, hold WS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization \
  -skip_last_gasp
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $repair_hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_placement_cts.rpt
global_connect
check_supplies

# Timing after the tree
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.rpt
tee -file $timing_report -quiet {report_worst_slack -max}
tee -file $timing_report -append -quiet {report_worst_slack -min}
tee -file $timing_report -append -quiet {report_tns}
tee -file $timing_report -append -quiet {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout}
}
tee -file $timing_report -append -quiet {
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout}
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Save
write_db $build_dir/4_cts.odb

# Summary
set usage [utilization]
lassign [slvt_share] logic slvt slvt_percent
set summary [open $report_dir/cts.rpt w]
puts $summary [format "logic_cells       %d" $logic]
puts $summary [format "slvt_pct          %.1f" $slvt_percent]
puts $summary [format "utilization_pct   %.1f" [dict get $usage percent]]
puts $summary [format "worst_slack_ps    %.1f" $worst]
puts $summary [format "tns_ps            %.1f" $total]
puts $summary [format "hold_slack_ps     %.1f" $hold]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "cts: WS %.1f ps, TNS %.1f ps, hold WS %.1f ps, utilization %.1f%%, %.0f s" \
        $worst $total $hold [dict get $usage percent] [stage_seconds]]
