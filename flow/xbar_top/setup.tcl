# Top level settings

# Outline 400 x 312 um: in x 12 + 182 + 12 + 182 + 12, in y 12 + 104 + 12
# + 56 + 12 + 104 + 12, with the partitions snapped outward to sites and rows
# and the channels inward
set die_width 400.0
set die_height 312.0
set core_margin 0.27
set clock_ports {clk scan_clk}

# Partitions
set macro_masters {}
set partitions {xbar_slice xbar_queue}
set macro_orientations {xbar_slice {R0 MX} xbar_queue {R0}}
# Every gap is a channel of 12 um or a little less. The origins sit on the
# 0.048 um pitch of M4 and M5, so that the partitions' pins land on the
# top's tracks; a slice mirrored about x has its top edge 0.024 um off that
# pitch instead, which puts its mirrored M4 pins on the tracks. The queueing
# partition sits at the die's centre in both directions.
set partition_places {
  u_slice0 {12.000 195.840 R0}
  u_slice1 {205.968 195.840 R0}
  u_slice2 {12.000 11.964 MX}
  u_slice3 {205.968 11.964 MX}
  u_queue  {57.984 127.920 R0}
}
set channel_max 12.0
set logic_faces {u_queue {west east}}
set macro_halo 1.0
set pin_room_min 0.0

# M7 corridors for the chip's buses, 34% of the tracks, symmetric about the
# die's vertical centre line and clear of the channel between the slice
# columns (194.0 to 206.0 um), which the 31 um gap at the centre holds
set corridor_offset 23.5
set corridor_width 17.0
set corridor_pitch 48.0
# Ingress and egress pins face the middle row and its channels, 12 um
# beyond the channels' outer edges
set port_band {104.0 208.0}

# Taps and grid
set tap_distance 25
set grid_script flow/xbar_top/grid.tcl
# The core grid's M5 strap pairs (VSS then VDD): x of the first pair's VSS
# strap, pitch, strap width and spacing. grid.tcl draws them; the south pins
# sit between them (floorplan.tcl).
set m5_straps {0.3 5.4 0.12 0.072}

# Placement and repair
set signal_layers M2-M7
# The top's nets run hundreds of microns between partitions, on M4 to M7
set signal_wire_layer M5
set clock_layers M4-M7
set place_density 0.60
set repair_timing_after_place 1
set repair_max_utilization 85
set repair_setup_margin 20

# Targets of the floorplan check
set utilization_band {68 82}
set pin_sides {
  west  {ing_*}
  east  {egr_*}
  south {clk scan_clk rst_n scan_mode scan_en scan_in* scan_out*}
}
set scan_chain_first 44
set scan_chain_count 10
set scan_chain_limit 600

# Clock tree from LVT buffers, like the flops
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_gate_cell ICGx2_ASAP7_75t_L
set cts_partition_insertion 1
set cts_balance_tolerance 20
set cts_balance_buffer BUFx4_ASAP7_75t_L
# Registers per balance buffer. At 12, one BUFx4 drove 11 configuration
# reply registers spread over 77 um of the channel above the queueing
# partition, and sign-off read 65.7 ps of clock slew at TT against 60 on
# its pins (run 28); runs of 6 halve the span and the load
set balance_group_max 6
# Widest span (um) of one clock net's registers once they are balanced, the
# builder's cluster diameter; wider nets get copies of their driver
# (clock_leaves.tcl)
set clock_leaf_span 40
# Clock gates whose registers come late move to earlier tree nets within
# this reach (um): the ingress data gates' registers came up to 100 ps
# after the median in run 18
set gate_reach 80

# Hold repair at the fast corner
set repair_hold_margin 10
set repair_hold_buffer_percent 30
# Headroom for the routed wires, as in the partitions: run 18 ended with
# 151 pins over the slew limit, most of them between 0.32 and 0.42 ns on
# long top nets that the placement estimate had kept under the limit
set repair_slew_margin 20
set eco_setup_margin 15

# Global route with the kit's usual capacity cut, and M8 in range at no
# capacity so that the router crosses the partitions on M7
set route_adjustment 0.25
set route_guard_layer M8

# Layers by resistance for the critical nets in every global route of the
# top, the incremental ones too. The router's own layer assignment put long
# nets and clock leaves on M2 and M3: on run 25's tree the top read -293.5
# ps of setup and -260.2 ps of hold after global routing, and -20.3 and
# -5.5 ps with these flags on the same database. The stages are shared
# with the partitions, which meet timing without them, so the top wraps
# the command here instead of changing the stages.
set route_critical_percent 30

# M7 bands along the partitions' west and east edges, from 1.0 um inside to
# 0.07 um outside, in microns: {x0 y0 x1 y1} for each band. The partitions'
# views obstruct M1 to M6, so the top routes over them on M7 only, and a
# wire can come down to M6 only outside them. In run 28 a vertical M7 wire
# on a track just inside a partition's edge came down to the channel on M6
# inside the edge (egr_lane[482] ran on M7 at x 387.728 um, 0.274 um inside
# u_slice3, and jogged out on M6 into the slice's M6 supply pin), and a
# VIA67 on the first track outside put its M6 pad 0.019 um from the edge:
# 27 of the 65 violations after the 30th iteration. With keep-outs of 0.5
# um for the detailed router alone (run 28, second route), 10 of the 20
# violations after the 10th iteration were such jogs from 0.56 to 0.75 um
# inside, along the global router's M7 guides. So the global router gets no
# M7 capacity in the bands, and the detailed router a keep-out in them.
set partition_band {1.0 0.07}
proc partition_edge_bands {} {
  lassign $::partition_band inside outside
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] sign {1 -1} {
      set inner [expr {$edge / $dbu + $sign * $inside}]
      set outer [expr {$edge / $dbu - $sign * $outside}]
      lappend bands [list [expr {min($inner, $outer)}] [expr {[$box yMin] / $dbu}] \
                       [expr {max($inner, $outer)}] [expr {[$box yMax] / $dbu}]]
    }
  }
  return $bands
}

if {[llength [info procs flow_global_route]] == 0} {
  rename global_route flow_global_route
  proc global_route {args} {
    if {"-end_incremental" ni $args} {
      foreach band [partition_edge_bands] {
        set_global_routing_region_adjustment $band -layer M7 -adjustment 1.0
      }
    }
    flow_global_route -resistance_aware -critical_nets_percentage $::route_critical_percent {*}$args
  }
}

# Detailed routing: run 23's top left 86 violations at iteration 28 and 82
# to 83 through iteration 46, each stubborn-tile iteration taking 13 to 18
# minutes, so the router stops at 30 and the repair passes route the
# violations' nets again
set route_end_iter 30

# The router's own violation report every fifth iteration (route_drc.rpt-5.rpt
# and so on beside the final report), so that the kinds and places of the
# violations can be read while the top's route runs: run 26's route stood
# at 141 violations after 30 iterations, about 2.5 hours, and its report
# was never read. Wrapped here like global_route, so that the partitions'
# stages are unchanged.
set route_report_step 5

# The detailed router's keep-outs in the same bands exist only while it
# runs, so that the floorplan's obstructions stay the chip's M7 corridors
# alone
proc partition_edge_keepouts {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach band [partition_edge_bands] {
    lassign [lmap value $band {expr {round($value * $dbu)}}] x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block $m7 $x0 $y0 $x1 $y1]
  }
  return $keepouts
}

if {[llength [info procs flow_detailed_route]] == 0} {
  rename detailed_route flow_detailed_route
  proc detailed_route {args} {
    set keepouts [partition_edge_keepouts]
    puts "route: [llength $keepouts] M7 keep-outs along the partitions' edges"
    set failed [catch {flow_detailed_route -drc_report_iter_step $::route_report_step {*}$args} result options]
    foreach keepout $keepouts {
      odb::dbObstruction_destroy $keepout
    }
    return -options $options $result
  }
}

# Scheduler's read request registers in the west column (scheduler.tcl):
# x of the first column, pitch, columns, and the band of y
set request_array {16.0 4.0 4 140.0 176.0}
source flow/xbar_top/scheduler.tcl

# Ingress data registers in the channel along the west edge, beside their
# pins (ingress.tcl): x of the first column, pitch, columns, and the band
# of y that the pins span. The slices' halos cut the rows at 11 um.
set ingress_array {1.0 2.4 4 104.0 208.0}
source flow/xbar_top/ingress.tcl

# Cells that the top places itself before global placement, and frees again
proc after_taps {} {
  place_request_registers
  place_ingress_registers
}

# The clock mux's select inverter goes beside the mux. Placement puts both
# by the clock pins on the south edge, and the clock tree stage moves the
# mux alone to the die's centre: the INVx2 then drove 183 um of M7 to it,
# 0.425 ns of slew at the mux's A2 pin against 0.32 at sign-off (run 28).
# The feeds (clock_feeds.tcl) move it after the tree; the legaliser settles
# it.
proc select_inverter_to_mux {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_mux.u_root_mux]
  set inverter [$block findInst u_clock_mux.u_select_inv]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    flow_fail "no clock mux cells u_clock_mux.u_root_mux and u_clock_mux.u_select_inv"
  }
  set box [$mux getBBox]
  $inverter setLocation [$box xMax] [$box yMin]
  puts "cts: clock mux select inverter moved beside the mux at [$box xMax] [$box yMin]"
}

proc after_global_placement {} {
  free_request_registers
  free_flop_arrays "ingress data" is_ingress_register
}
