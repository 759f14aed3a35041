# Setup repair by threshold swaps on a routed block, for the post-route
# repair
#
# The repair's new wires are estimated from placement until they are
# routed. On run 29's top the repair for slew, hold and the route's last
# violation ended with no violation and no pin over the slew limit, but its
# extracted setup read -0.1 ps, and the whole repair was dropped. A cell of
# a lower threshold has the same layout and a shorter delay, so swapping
# cells on the failing paths needs no new wires. A swap stays only if the
# worst setup improves and hold keeps its floor.
#
# SETUP_DB: the routed database (written back), SETUP_SPEF: its extracted
# wires, SETUP_TARGET: the setup slack to reach (ps), SETUP_HOLD_FLOOR: the
# hold slack that no swap may go below (ps)

source flow/lib/common.tcl
read_timing_libraries {ss ff}
read_db $::env(SETUP_DB)
set_flow_derates
set_flow_parasitics
set ::clock_tree_built 1
read_constraints_on_spef $::env(SETUP_SPEF)

set target $::env(SETUP_TARGET)
set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_floor [expr {min($::env(SETUP_HOLD_FLOOR), $hold_start)}]
puts [format "eco_vt_setup: start WS %.1f ps, hold WS %.1f ps, target %.1f ps" $setup_start $hold_start $target]

# The next faster threshold of a master, or "" for the fastest
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Swap one cell to the next faster threshold; it stays if the worst setup
# improves and hold keeps its floor. Returns 1 when it stays.
proc try_swap {name} {
  global refused hold_floor
  set cell [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set next [faster_master $master]
  if {[dict exists $refused $name] || $next eq "" || [llength [get_lib_cells -quiet */$next]] == 0
      || [get_property [get_lib_cells -of_objects $cell] dont_use]} {
    return 0
  }
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  replace_cell $cell [lindex [get_lib_cells */$next] 0]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup_after <= $setup_before || $hold_after < min($hold_before, $hold_floor)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    dict set refused $name 1
    return 0
  }
  puts [format "eco_vt_setup: %s %s to %s, WS %.1f to %.1f ps, hold WS %.1f ps" \
          $name $master $next $setup_before $setup_after $hold_after]
  return 1
}

set swapped 0
set refused [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_now >= $target} {
    break
  }
  # The cells are named before any swap: a swap leaves the paths found
  # before it stale, and reading them then stopped the session (SIGABRT on
  # run 29's top)
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                  -slack_max [sta::time_ui_sta $target]] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] > 0 && [get_full_name [lindex $cells 0]] ni $names} {
        lappend names [get_full_name [lindex $cells 0]]
      }
    }
  }
  set changed 0
  foreach name $names {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $target} {
      break
    }
    if {[try_swap $name]} {
      incr swapped
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
write_db $::env(SETUP_DB)
puts [format "eco_vt_setup: %d cells swapped, WS %.1f ps, hold WS %.1f ps" $swapped \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
