# Abstract views stage

# Load one corner only: with two loaded, the fast view would get the slow
# clock-to-output. TIMING_VIEW keeps set_driving_cell out of the constraints,
# since write_timing_model would add the driver's delay to every arc.
set corner $::env(CORNER)
set ::env(TIMING_VIEW) 1
source flow/lib/common.tcl
read_timing_libraries [list $corner]
read_db $build_dir/final.odb
set_flow_derates
set ::clock_tree_built 1
read_constraints $sdc_file
set_flow_parasitics
read_spef $build_dir/final.spef

# Timing view of this corner
file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $build_dir/abstract/${level}_$corner.lib

# Give each data input of the view a slew limit. The view's input timing is
# scalar, taken at the slew of the partition's own driving cell, so the top
# must keep its slews at the partition's pins near that: with no limit,
# flat timing read up to 160 ps worse into the slices than the top did on
# the views (run 18). The top's repair then buffers to this limit.
set view_input_slew_limit 80.0
set lib_path $build_dir/abstract/${level}_$corner.lib
set channel [open $lib_path]
set lines [split [read $channel] \n]
close $channel
set limit_line "      max_transition : $view_input_slew_limit;"
set limited {}
set group none
set name ""
set bus_input 0
set limits 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
    set group pin
  } elseif {[regexp {^    bus\("([^"]+)"\)} $line -> name]} {
    set group bus
    set bus_input 0
  } elseif {[regexp {^    \}} $line]} {
    set group none
  } elseif {[regexp {^      direction : input;} $line]} {
    if {$group eq "bus" || ($group eq "pin" && $name ni [list {*}$clock_ports VDD VSS])} {
      lappend limited $limit_line
      incr limits
    }
    set bus_input [expr {$group eq "bus"}]
  } elseif {$group eq "bus" && $bus_input && [regexp {^      pin\(} $line]} {
    lappend limited "  $limit_line"
    incr limits
  }
}
set channel [open $lib_path w]
puts -nonewline $channel [join $limited \n]
close $channel
if {$limits == 0} {
  flow_fail "abstract: no input pins found in $lib_path"
}
puts "abstract: $limits input slew limits of $view_input_slew_limit ps"

# Median clock arrival at the registers, which the top's tree aims at
source flow/lib/clock_balance.tcl
set arrivals [register_clock_arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
set channel [open $build_dir/abstract/${level}_${corner}_clock.txt w]
puts $channel [format "register_median_ps %.1f" $median]
puts $channel [format "register_spread_ps %.1f" [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
close $channel

# Physical view, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
puts [format "abstract: %s views written, %.0f s" $corner [stage_seconds]]
