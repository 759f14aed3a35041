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

# Partition feeds and the top's trunk
source flow/lib/clock_balance.tcl
# A level that sets gate_reach moves its late clock gates to earlier nets
if {[info exists gate_reach]} {
  source flow/$level/clock_gates.tcl
  advance_late_gates $cts_balance_tolerance $gate_reach
}
if {[llength $partitions] > 0} {
  source flow/$level/clock_feeds.tcl
}
balance_register_clocks $cts_balance_tolerance $cts_balance_buffer 10
if {[info exists clock_strap_distance]} {
  clock_buffers_to_straps $clock_strap_distance
  detailed_placement
}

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
# Hold buffers keep the setup margin that the setup repair aims at. On a
# port input that reaches an early-clocked register the window is narrow:
# the slice's cmd_row inputs to the banks' address registers took five hold
# buffers over the tree and global-route repairs and read -23.6 ps of setup
# at global routing (run 25's first build), where one fewer still met hold
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization -max_buffer_percent $repair_hold_buffer_percent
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
