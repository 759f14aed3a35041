# Partition clock feeds and the top's trunk

# The builder skips a net that already has a buffer, so the feeds go in
# after the tree: each partition's clk pin hangs on a strong root driver
# through repeaters, the partitions whose registers come early get delay
# stages at their pins, and the top's own tree waits behind a trunk until
# its registers meet the partitions' registers.
set feed_partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_queue}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
select_inverter_to_mux
set root_mux u_clock_mux.u_root_mux
lassign [[sta::sta_to_db_pin [get_pins $root_mux/Y]] getAvgXY] found root_x root_y
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Insertion delay of a partition at the slow corner, as its Liberty view
# states it: the middle of its shortest and longest clock tree paths. The
# slice's register median (302.6 ps) lies 62 ps above that middle, and a
# top balanced to the median clocked its registers 55.4 ps after the
# slices' on the routed wires (run 29).
proc partition_insertion_delay {partition} {
  set master [[[[ord::get_db_block] findInst $partition] getMaster] getName]
  set path build/$master/abstract/${master}_ss.lib
  if {![file exists $path]} {
    flow_fail "missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pattern {pin\("clk"\)\s*\{.*?timing_type\s*:\s*min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\).*?timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
  if {![regexp $pattern $text -> shortest longest]} {
    flow_fail "no clock tree paths for clk in $path"
  }
  return [expr {($shortest + $longest) / 2.0}]
}

proc partition_register_arrival {partition} {
  return [expr {[get_property [get_pins $partition/clk] arrival_max_rise] + [partition_insertion_delay $partition]}]
}

# Hang the partitions' pins on the root net
set root_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $root_mux/Y]]]
foreach partition $feed_partitions {
  set iterm [[$block findInst $partition] findITerm clk]
  $iterm disconnect
  $iterm connect $root_net
}
estimate_parasitics -placement

# Drive the root net from one strong buffer beside the mux. The AO22 mux
# alone took 134 ps to drive the feeds and the tree's root.
set root_loads [get_pins -of_objects [get_nets -of_objects [get_pins $root_mux/Y]] -filter "direction == input"]
insert_buffer -net [$root_net getName] -load_pins $root_loads -buffer_cell BUFx24_ASAP7_75t_L \
  -location $root_location -buffer_name clock_root_drive -net_name clock_root_drive_net
# insert_buffer appends a number to the name that it is given
set drive_cell [get_full_name [get_cells clock_root_drive*]]
set drive_net [get_nets -of_objects [get_pins $drive_cell/Y]]
estimate_parasitics -placement

# Repeat each partition's feed about every 60 um, from its pin back
# towards the root
foreach partition $feed_partitions {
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

# Delay the partitions whose registers come early, at their pins
set latest 0.0
foreach partition $feed_partitions {
  set latest [expr {max($latest, [partition_register_arrival $partition])}]
}
foreach partition $feed_partitions {
  lassign [[[$block findInst $partition] findITerm clk] getAvgXY] found pin_x pin_y
  set pin_location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  for {set stage 1} {$stage <= 16} {incr stage} {
    if {[partition_register_arrival $partition] >= $latest - 10.0} {
      break
    }
    set pin [get_pins $partition/clk]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -buffer_cell BUFx4_ASAP7_75t_L -location $pin_location \
      -buffer_name clock_delay_${partition}_$stage -net_name clock_delay_net_${partition}_$stage
    estimate_parasitics -placement
  }
  puts [format "cts: %s/clk at %.1f ps, its registers at %.1f ps (latest %.1f ps)" $partition \
          [get_property [get_pins $partition/clk] arrival_max_rise] [partition_register_arrival $partition] $latest]
}

# Delay the top's own tree behind a trunk until its registers meet the
# partitions' registers. The trunk aims 10 ps past the latest partition,
# because on run 29's routed wires the top's registers came 11 to 21 ps
# earlier against the partitions' than on these placement estimates, and
# it stops at the stage nearest that aim.
set tree_loads {}
set drive_net [get_nets -of_objects [get_pins $drive_cell/Y]]
foreach pin [get_pins -of_objects $drive_net -filter "direction == input"] {
  if {![string match clock_feed_* [get_full_name $pin]]} {
    lappend tree_loads $pin
  }
}
if {[llength $tree_loads] == 0} {
  flow_fail "cts: no tree loads on [get_full_name $drive_net]"
}
lassign [[sta::sta_to_db_pin [lindex $tree_loads 0]] getAvgXY] found load_x load_y
set load_location [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]
set trunk_aim [expr {$latest + 10.0}]
set stage_delay 25.0
set previous {}
for {set stage 1} {$stage <= 30} {incr stage} {
  set arrivals [register_clock_arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  if {$previous ne {}} {
    set stage_delay [expr {$median - $previous}]
  }
  puts [format "cts: top registers at %.1f ps, partitions' registers at %.1f ps, aim %.1f ps" $median $latest $trunk_aim]
  if {$median >= $trunk_aim - $stage_delay / 2.0} {
    break
  }
  set previous $median
  insert_buffer -net [get_full_name [get_nets -of_objects [lindex $tree_loads 0]]] -load_pins $tree_loads \
    -buffer_cell BUFx4_ASAP7_75t_L -location $load_location \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_net_$stage
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Split the wide leaves once the registers are balanced
source flow/xbar_top/clock_leaves.tcl
rename balance_register_clocks balance_register_clocks_unsplit
proc balance_register_clocks {args} {
  balance_register_clocks_unsplit {*}$args
  split_wide_clock_nets $::clock_leaf_span
}

