# Detailed routing stage

source flow/lib/common.tcl

# Load the global route
read_timing_libraries {ss ff}
read_db $build_dir/5_groute.odb
set_flow_parasitics

# Route within the level's layers, which set_routing_layers gave
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
write_db $build_dir/5_route.odb

# Summary
set summary [open $report_dir/route.rpt w]
puts $summary [format "drc_violations    %d" $violations]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "route: %d violations after detailed route, %.0f s" $violations [stage_seconds]]
