# Common flow setup

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$level
set report_dir $build_dir/reports
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
file mkdir $report_dir
set stage_start [clock milliseconds]
set_thread_count $::env(THREADS)

source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/macros.tcl
source flow/lib/arrays.tcl
source flow/$level/setup.tcl

# Read technology, cells, macros and partition views
proc read_physical_views {} {
  global platform_dir macro_masters partitions
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef build/$partition/abstract/$partition.lef
  }
}

# Liberty of one corner: kit cells in every Vt, then macros and partitions
proc liberty_files {corner} {
  global platform_dir macro_masters partitions
  set tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files build/lib/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib
    lappend files build/lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib
    lappend files build/lib/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib
    lappend files build/lib/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # fakeram views exist only at typical, and serve both corners
  foreach macro $macro_masters {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    lappend files build/$partition/abstract/${partition}_$corner.lib
  }
  return $files
}

proc read_timing_libraries {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # The typical-only macro views are read once for each corner
  suppress_message STA 1140
  define_corners {*}$corners
  set ::timing_corners $corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      if {![file exists $file]} {
        flow_fail "missing Liberty $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# Parasitic estimates and repair limits
proc set_flow_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # Estimate signal wires on the layer that the level's long nets take
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
}

# The global router takes no wire over a partition on the top routing layer
# itself: it sent a net round the die (1.2 mm) rather than over the queueing
# partition on M7. With one more layer in range at no capacity, it uses M7
# over the partitions, and no guide lands on the extra layer.
proc set_global_routing_layers {} {
  global signal_layers clock_layers route_adjustment
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  if {[info exists ::route_guard_layer]} {
    set_routing_layers -signal [lindex [split $signal_layers -] 0]-$::route_guard_layer \
      -clock [lindex [split $clock_layers -] 0]-$::route_guard_layer
    set_global_routing_layer_adjustment $::route_guard_layer 1.0
  }
}

# Take the extra layer out of range again before detailed routing
proc restore_routing_layers {} {
  global signal_layers clock_layers
  if {[info exists ::route_guard_layer]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

proc set_flow_dont_use {} {
  # DFFHQx4 has no scan twin, and the kit's *xp* and *x1p* cells are
  # barred by the platform to ease congestion.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Derates that the constraints may restate; macros have a typical view only
proc set_flow_derates {} {
  global macro_masters
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $macro_masters {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Every port that switches gets a buffer. buffer_ports leaves out the inputs
# under case analysis (scan_en, scan_mode), so those get one by insert_buffer.
proc buffer_every_port {} {
  global clock_ports
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $net eq "NULL"} {
      continue
    }
    set sinks [$net getITerms]
    if {[llength $sinks] == 1
        && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -buffer_name input_buffer_$name
    puts "ports: buffered $name"
  }
}

proc stage_seconds {} {
  global stage_start
  return [expr {([clock milliseconds] - $stage_start) / 1000.0}]
}

# The sign-off modes hold scan_en constant, which hides its fanout from
# repair. Time it as a plain input in the flow once its tree is built, so
# that the shift paths get hold repair too. It only switches under the
# 10 ns scan clock, so its late edge gets that period: timed against clk,
# the top's scan enable tree read -195 ps at global routing and took repair
# effort from real paths.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {888.8 - 10000.0}] [get_ports scan_en]
}

# Plain repair_design strings the scan enable's thousands of loads into one
# chain of 40 slew buffers (-122 ps at placement). Gain buffering builds a
# tree, but applied to every net it added 7,229 buffers, so every other net
# is held while it runs.
proc buffer_scan_enable {} {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
  set enable_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set held {}
  foreach net [get_nets -hierarchical *] {
    if {[get_full_name $net] ne [get_full_name $enable_net]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  repair_design -buffer_gain 4.0
  unset_dont_touch $held
  cluster_scan_enable_leaves
  puts "ports: scan_en tree built on [get_full_name $enable_net]"
}

# Gain buffering groups loads of equal required time in name order, not by
# place: in run 17 a slice leaf buffer drove row[101] to row[118] of an
# egress column and row[10], 70 um away, at 0.43 ns of slew (70 pins over
# the limit), and the top's leaves spanned the die. Give each load to the
# nearest leaf buffer that has room, and move each leaf to the centre of
# its loads; the repair that follows mends the wires above the leaves.
proc cluster_scan_enable_leaves {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    flow_fail "scan_en: no port net to cluster"
  }
  # Walk the buffer tree from the port; a leaf net drives loads and no buffer
  set leaves {}
  set sinks {}
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads {}
    set buffers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
          incr buffers
        } else {
          lappend loads $iterm
        }
      }
    }
    if {$buffers == 0 && [llength $loads] > 0 && $driver ne ""} {
      lappend leaves [list $driver $net]
      lappend sinks {*}$loads
    }
  }
  set count [llength $leaves]
  if {$count < 2} {
    puts "scan_en: $count leaf buffers, nothing to cluster"
    return
  }
  set room [expr {int(ceil(1.25 * [llength $sinks] / double($count)))}]
  set centres {}
  foreach leaf $leaves {
    set box [[lindex $leaf 0] getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # Nearest leaves for each load, loads nearest to a leaf first
  set ranked {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distances {}
    set index 0
    foreach centre $centres {
      lappend distances [list $index [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
      incr index
    }
    set distances [lsort -integer -index 1 $distances]
    lappend ranked [list $iterm [lindex $distances 0 1] $distances $x $y]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set taken [lrepeat $count 0]
  set sum_x [lrepeat $count 0]
  set sum_y [lrepeat $count 0]
  set moved 0
  foreach item $ranked {
    lassign $item iterm nearest distances x y
    foreach choice $distances {
      set index [lindex $choice 0]
      if {[lindex $taken $index] < $room} {
        break
      }
    }
    lset taken $index [expr {[lindex $taken $index] + 1}]
    lset sum_x $index [expr {[lindex $sum_x $index] + $x}]
    lset sum_y $index [expr {[lindex $sum_y $index] + $y}]
    set net [lindex $leaves $index 1]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  # Leaves at the centre of their loads; a leaf left with none goes
  set removed 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $leaves $index] inst net
    set loads [lindex $taken $index]
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      continue
    }
    set box [$inst getBBox]
    set x [expr {[lindex $sum_x $index] / $loads - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {[lindex $sum_y $index] / $loads - ([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }
  puts "scan_en: [llength $sinks] loads on $count leaf buffers (at most $room each), $moved moved, $removed leaves removed"
}
