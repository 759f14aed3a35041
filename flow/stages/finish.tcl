# Finishing stage

source flow/lib/common.tcl

# Load the routed block
read_timing_libraries {ss ff}
read_db $build_dir/5_eco_slew.odb
set_flow_derates
set_flow_parasitics

# Fill the rows, with a filler of each threshold flavour so that the
# implant layers stay continuous beside every cell
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
check_placement -verbose -report_file_name $report_dir/check_placement_final.rpt

# Write the database and DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# Extract and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
# Time on the written parasitics, at each corner. Timed on the extraction
# alone, the slice's report read +37.6 ps where its SPEF and sign-off read
# -30.1 ps (run 14).
set ::clock_tree_built 1
read_constraints_on_spef $build_dir/final.spef
set timing_report $report_dir/final_timing.rpt
tee -file $timing_report -quiet {report_worst_slack -max}
tee -file $timing_report -append -quiet {report_worst_slack -min}
tee -file $timing_report -append -quiet {report_tns}
tee -file $timing_report -append -quiet {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout}
}
tee -file $timing_report -append -quiet {
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout}
}
tee -file $timing_report -append -quiet {report_clock_skew}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Summary
set usage [utilization]
lassign [slvt_share] logic slvt slvt_percent
set summary [open $report_dir/final.rpt w]
puts $summary [format "logic_cells       %d" $logic]
puts $summary [format "slvt_pct          %.1f" $slvt_percent]
puts $summary [format "cell_area_um2     %.1f" [dict get $usage cells]]
puts $summary [format "utilization_pct   %.1f" [dict get $usage percent]]
puts $summary [format "worst_slack_ps    %.1f" $worst]
puts $summary [format "tns_ps            %.1f" $total]
puts $summary [format "hold_slack_ps     %.1f" $hold]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "finish: WS %.1f ps, TNS %.1f ps, hold WS %.1f ps, utilization %.1f%%, %.0f s" \
        $worst $total $hold [dict get $usage percent] [stage_seconds]]
