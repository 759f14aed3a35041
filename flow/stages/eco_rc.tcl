# Parasitics and slack of a routed block, for the post-route repair

source flow/lib/common.tcl
read_timing_libraries {ss ff}
read_db $::env(RC_DB)
set_flow_derates
set_flow_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RC_SPEF)
set ::clock_tree_built 1
read_constraints_on_spef $::env(RC_SPEF)
puts [format "eco_rc: WS %.1f ps, hold WS %.1f ps, %d pins over the slew limit" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count]]
