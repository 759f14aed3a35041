# Detailed routing stage

source flow/lib/common.tcl

# Signal nets named in a detailed router's violation report
proc drc_report_nets {path} {
  set block [ord::get_db_block]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# Load the global route
read_timing_libraries {ss ff}
read_db $build_dir/5_groute.odb
set_flow_parasitics

# Route within the level's layers, which set_routing_layers gave. A level
# may stop the router's iterations earlier: on run 23's top, iterations 29
# to 46 each took 2 to 18 minutes and left 82 or 83 violations.
set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $end_iter -verbose 1
set violations [detailed_route_num_drvs]
set first_violations $violations
write_db $build_dir/5_route.odb

# Violations that the router left: take the wires off their nets and route
# those again from their guides, and keep the result only when it has
# fewer violations. A pass that stops (DRT-1231) keeps the earlier block.
set passes [expr {[info exists route_repair_passes] ? $route_repair_passes : 2}]
set passes_run 0
for {set pass 1} {$violations > 0 && $pass <= $passes} {incr pass} {
  set nets [drc_report_nets $report_dir/route_drc.rpt]
  if {[llength $nets] == 0} {
    puts "route: the violations name no signal net, no repair pass"
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: repair pass $pass routes [llength $nets] nets again"
  incr passes_run
  set pass_report $report_dir/route_drc_pass$pass.rpt
  if {[catch {detailed_route -output_drc $pass_report -droute_end_iter $end_iter -verbose 1} message]} {
    puts "route: repair pass $pass stopped ($message), the earlier block is kept"
    break
  }
  set after [detailed_route_num_drvs]
  puts "route: repair pass $pass leaves $after violations (was $violations)"
  if {$after >= $violations} {
    break
  }
  set violations $after
  file copy -force $pass_report $report_dir/route_drc.rpt
  write_db $build_dir/5_route.odb
}

# Summary
set summary [open $report_dir/route.rpt w]
puts $summary [format "drc_violations    %d" $violations]
puts $summary [format "first_pass        %d" $first_violations]
puts $summary [format "repair_passes     %d" $passes_run]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "route: %d violations after detailed route (%d before %d repair passes), %.0f s" \
        $violations $first_violations $passes_run [stage_seconds]]
