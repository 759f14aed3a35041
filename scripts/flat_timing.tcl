# Flat timing of the whole hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
set root [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : "build"}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/xbar_top.$mode.sdc"}]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set session "$mode $corner"
set log_dir $out_dir/${mode}_$corner
set summary_file $out_dir/${mode}_$corner.rpt
file mkdir $log_dir
file delete $summary_file
set started [clock milliseconds]
set problems {}

proc seconds {} {
  global started
  return [expr {([clock milliseconds] - $started) / 1000.0}]
}

# Stop on a fault that leaves nothing to time, with a summary that says so
proc stop {message} {
  global session summary_file
  set channel [open $summary_file w]
  puts $channel "session          $session"
  puts $channel "verdict          FAIL"
  puts $channel "reason           $message"
  close $channel
  puts "flat_timing: $session FAIL: $message"
  exit 1
}

proc require {path} {
  if {![file exists $path]} {
    stop "missing $path"
  }
}

# Run a command with its messages in a log, and return its warnings and errors
proc logged {name command} {
  global log_dir
  set log $log_dir/$name.log
  log_begin $log
  set failed [catch {uplevel #0 $command} message]
  log_end
  if {$failed} {
    stop "$name: $message"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [regexp -all -inline -line {^(?:Warning|Error)(?: \d+)?:.*$|^\[(?:WARNING|ERROR) .*$} $text]
}

# The top's setup wraps the routers' commands, which a plain interpreter
# lacks, so stand-ins that do nothing are defined first
proc setting {level name} {
  set child [interp create]
  $child eval {
    proc global_route {args} {}
    proc detailed_route {args} {}
  }
  $child eval [list source flow/$level/setup.tcl]
  set value [$child eval [list set $name]]
  interp delete $child
  return $value
}

# OpenROAD links the netlists flat, and read_spef -path then finds no
# partition instance, so the run needs sta
if {[info commands ::ord::get_db] ne ""} {
  stop "run this script in sta, not openroad"
}
puts "flat_timing: $session from $root with $sdc_file"

# Collect partitions and macros
set top xbar_top
set partitions [setting $top partitions]
set instances [dict keys [setting $top partition_places]]
set macro_masters [setting $top macro_masters]
foreach partition $partitions {
  foreach macro [setting $partition macro_masters] {
    if {$macro ni $macro_masters} {
      lappend macro_masters $macro
    }
  }
}

# Take liberty_files and set_flow_derates from the flow. The rest of
# common.tcl sets up an OpenROAD session, which sta can't run.
set channel [open flow/lib/common.tcl]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc\s+(\S+)} $command -> name] && $name in {liberty_files set_flow_derates}} {
      eval $command
    }
    set command ""
  }
}
close $channel

# Read kit cells of this corner and typical macro views. The partitions
# are timed from their netlists, so their abstracts stay out.
suppress_msg 1212
set partitions_as_blocks $partitions
set partitions {}
foreach file [liberty_files $corner] {
  require $file
  read_liberty $file
}
set partitions $partitions_as_blocks

# Link the top through the partition netlists
set netlists [list $root/$top/final.v]
foreach partition $partitions {
  lappend netlists $root/$partition/final.v
}
foreach netlist $netlists {
  require $netlist
  read_verilog $netlist
}
# Black boxes are judged below by their pins, so the link's warning about
# them (198) is left out
set messages [lsearch -all -inline -not [logged link [list link_design $top]] {Warning 198:*}]

# Allow black boxes only for cells without pins, such as taps
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unresolved] > 0} {
  stop "[llength $unresolved] cells without a timing view, first [lrange $unresolved 0 2]"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to a partition netlist"
  }
}
puts [format "flat_timing: %d netlists linked, %.0f s" [llength $netlists] [seconds]]

# Read the top's parasitics, then each partition copy's. A missing file is
# reported and the run goes on, so that the annotation count shows the gap.
set spef_files {}
foreach instance [concat $top $instances] {
  if {$instance eq $top} {
    set spef $root/$top/final.spef
    set path {}
  } else {
    set spef $root/[get_property [get_cells $instance] ref_name]/final.spef
    set path [list -path $instance]
  }
  if {![file exists $spef]} {
    lappend problems "missing $spef for $instance"
    continue
  }
  lappend spef_files [string trim "$spef $path"]
  set messages [concat $messages [logged spef_$instance [list read_spef {*}$path $spef]]]
}
puts [format "flat_timing: %d parasitic files read, %.0f s" [llength $spef_files] [seconds]]

# Read the constraints with the clock tree built
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {$clocks ne "propagated"} {
  lappend problems "clocks $clocks, not propagated"
}
set_flow_derates
require $sdc_file
set messages [concat $messages [logged constraints [list read_sdc $sdc_file]]]
if {[llength $messages] > 0} {
  foreach message [lrange $messages 0 9] {
    puts $message
  }
  lappend problems "[llength $messages] warnings while linking and reading, see $log_dir"
}
puts [format "flat_timing: constraints read, %.0f s" [seconds]]

# Free the scan enable in shift mode. With its case analysis at 1, OpenSTA
# disables the clock gates' unconditioned CLK to GCLK arc ("disabled by
# constant"), so no rising edge passes an open gate and 27,042 registers
# behind gates went untimed. Free, it is timed like the other inputs under
# the tester, and both the scan and the functional inputs of every scan
# flop are timed at the scan clock, a superset of the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]
  puts "flat_timing: scan_en freed and timed against scan_clk"
}

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
set channel [open $log_dir/check_setup.rpt w]
puts $channel $text
close $channel
if {$text ne ""} {
  lappend problems "check_setup: [lindex [split $text \n] 0] (see $log_dir/check_setup.rpt)"
}

# Count unannotated drivers. A driver without a load needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set channel [open $log_dir/annotation.rpt w]
puts -nonewline $channel $text
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
  stop "report_parasitic_annotation gave no counts"
}
set unannotated {}
set unloaded 0
set section none
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  # Drivers are indented by one space. A partial net lists the loads that
  # it misses under its driver, indented by two.
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set loaded [expr {$section eq "partially" || $pin eq "NULL"}]
  if {!$loaded} {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          set loaded 1
        }
      }
      $edges finish
    }
  }
  if {$loaded} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] > 0} {
  lappend problems "[llength $unannotated] loaded drivers not fully annotated"
}
puts [format "flat_timing: %d unannotated and %d partially annotated drivers, %d of them without a load, %.0f s" \
        $unannotated_count $partial_count $unloaded [seconds]]

# Report slack and the worst paths
proc worst_paths {side} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [sta::time_sta_ui [$end slack]] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 9]
}

set results {}
foreach {check side} {setup max hold min} {
  set paths [worst_paths $side]
  if {[llength $paths] == 0} {
    lappend problems "no $check path timed"
    dict set results $check [list none none {}]
    continue
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {$wns < 0} {
    lappend problems [format "%s slack %.1f ps" $check $wns]
  }
  dict set results $check [list $wns $tns $paths]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} > $log_dir/${check}_paths.rpt
}
puts [format "flat_timing: timed, %.0f s" [seconds]]

# Write the summary
proc ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

set verdict [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
set channel [open $summary_file w]
puts $channel "session          $session"
puts $channel "netlists         [join $netlists {, }]"
puts $channel "parasitics       [join $spef_files {, }]"
puts $channel "constraints      $sdc_file"
puts $channel "clocks           $clocks"
puts $channel "unannotated      [llength $unannotated] loaded drivers ($unannotated_count unannotated and $partial_count partially annotated, $unloaded without a load)"
foreach check {setup hold} {
  lassign [dict get $results $check] wns tns
  puts $channel [format "%-16s %s" ${check}_wns_ps [ps $wns]]
  puts $channel [format "%-16s %s" ${check}_tns_ps [ps $tns]]
}
puts $channel "verdict          $verdict"
foreach problem $problems {
  puts $channel "problem          $problem"
}
foreach name [lrange $unannotated 0 9] {
  puts $channel "unannotated      $name"
}
foreach check {setup hold} {
  puts $channel "\nworst $check paths"
  puts $channel [format "%10s  %s" slack_ps "startpoint -> endpoint"]
  foreach path [lindex [dict get $results $check] 2] {
    lassign $path slack from to
    puts $channel [format "%10.1f  %s -> %s" $slack $from $to]
  }
}
close $channel

# Print the session's line
lassign [dict get $results setup] setup_wns setup_tns
lassign [dict get $results hold] hold_wns hold_tns
puts [format "flat_timing: %s setup WNS %s TNS %s ps, hold WNS %s TNS %s ps, %d unannotated, %.0f s: %s" \
        $session [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] [llength $unannotated] \
        [seconds] $verdict]
foreach problem $problems {
  puts "flat_timing: $session $problem"
}
if {$verdict ne "PASS"} {
  exit 1
}
