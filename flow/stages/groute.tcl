# Global routing stage

source flow/lib/common.tcl

# Load the tree
read_timing_libraries {ss ff}
read_db $build_dir/4_cts.odb
set_flow_derates
set_flow_parasitics
set_flow_dont_use
set_wire_rc -clock -layer M5
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints measure when they are read: estimate the wires
# first, as sign-off reads its parasitics before the constraints
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable

# Take the tree's double-spacing rule off its root nets. The global router
# gave them up one net per round of 20 iterations on the slice, over half an
# hour with overflow still left.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global route with the kit's capacity cut
set_global_routing_layers
pin_access
# Route globally and count the overflowing edges that remain. A first pass
# goes on to detailed routing with them and records the count. The router
# writes no report when nothing overflows, so an earlier run's report is
# removed first (run 20 counted a stale one).
file delete -force $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
global_route -congestion_report_file $report_dir/congestion.rpt \
  -congestion_iterations 30 -allow_congestion -verbose
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
  set channel [open $report_dir/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "route: global route left $overflow congested edges"

# Repair on global-route parasitics; moved cells are routed again
estimate_parasitics -global_routing
puts [format "route: after global route WS %.1f ps, hold WS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
# A level may ask for slew headroom: the routed wires of run 17's queueing
# partition took two D pins from under the limit at global route to 0.38
# and 0.35 ns against 0.32 at sign-off
repair_design -slew_margin [expr {[info exists repair_slew_margin] ? $repair_slew_margin : 0}]
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization \
  -skip_last_gasp
# Hold buffers keep the setup margin, as in the tree stage
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization -max_buffer_percent $repair_hold_buffer_percent
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt
restore_routing_layers
global_connect
check_supplies
estimate_parasitics -global_routing
set grt_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set grt_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: after repair WS %.1f ps, hold WS %.1f ps" $grt_worst $grt_hold]
write_db $build_dir/5_groute.odb

# Summary
set summary [open $report_dir/groute.rpt w]
puts $summary [format "grt_overflow      %d" $overflow]
puts $summary [format "grt_worst_ps      %.1f" $grt_worst]
puts $summary [format "grt_hold_ps       %.1f" $grt_hold]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "groute: %d congested edges, WS %.1f ps, hold WS %.1f ps, %.0f s" \
        $overflow $grt_worst $grt_hold [stage_seconds]]
