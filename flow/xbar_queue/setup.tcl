# Queueing partition settings

# Outline of 5260 sites by 208 rows, 284 x 56 um snapped outward to sites
# and rows: sized for the drop revision, whose cells were priced at 4,000
# to 4,950 more than run 19's 27,217; the base revision's routed cells and
# taps of run 19 (4,305 um2) and the macros give 48.3% of it
set die_width 284.04
set die_height 56.16
set core_margin 0.27
set clock_ports {clk}

# Pointer and count macros
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_orientations {fakeram_256x64 {R0 MY} fakeregfile_64x64 {R0 MY}}
set partitions {}
# The root, free maps, count engines and registers take the west end. The
# macros' y positions are multiples of 2.16 um, on M4 tracks and rows.
set root_width 88.0
# Count macro centres on columns of the top's M7 VDD straps over the
# partition, 39.06 and 87.06 um from its west edge at the top's place of
# the partition (the partition's feed points in its sign-off sources). The
# first column over the partition, 7.06 um in, leaves no room for the
# macros' west pins.
set count_centres {39.06 87.06}
# The pointer banks end 0.93 um under the core's top edge, inside their
# halo, so that no row is left above them: at 4.32 um a strip of rows
# above them crossed no M6 strap and fed its cells sideways along the M1
# and M2 rails, and run 17's worst static drop (17.5 mV, 2.50%) was a
# clock leaf buffer there
set pointer_y 12.96
set count_y 12.96
set macro_halo 2.0
# The static drop of run 14 peaked at 2.99% on the first count macro, fed
# through one or two M5 straps of each net: straps every 1.62 um over the
# macros give each net five
set macro_strap_pitch 1.62
# M6 straps of 0.416 um (the kit's next width above the slice's 0.288):
# the root area west of the first feed column and the corridors between
# feed columns carry the current of the densest logic over up to 26 um of M6
set m6_strap_width 0.416
set pin_room_min 12.0

# Taps and grid
set tap_distance 25
set grid_script flow/lib/partition_grid.tcl

# Placement and repair. The density follows run 19's netlist, which filled
# 71% of the old core's free area.
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70
set repair_timing_after_place 1
set repair_max_utilization 80
set repair_setup_margin 20

# Targets of the floorplan check
# Utilization: the base revision's routed band (about 47%, at most 51%),
# checked on the placed database too; the drop revision's level has 55%
set utilization_band {45 51}
set pin_sides {
  west  {desc_* alloc_* rel_* cfg_*}
  east  {head_* pop_*}
  south {clk rst_n scan_*}
}
set scan_chain_first 0
set scan_chain_count 12
set scan_chain_limit 600

# Clock tree from LVT buffers, like the flops
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Leaf clusters of at most 16 sinks: at 24 (run 21), a leaf buffer drove
# 25 sinks over 67 um at 67.5 ps of clock slew (TT), against 60
set cts_cluster_size 16
# Leaf clusters of 30 um: with the count macros on the feed columns and
# the pointer banks at the top edge, clusters of 40 um left a leaf net of
# 24 sinks over 142 um (78 fF, 137 ps of slew), and the registers' arrivals
# spread over 88.6 ps after balancing (69.3 ps at 30 um; run 17: 74.1 ps)
set cts_cluster_diameter 30
set cts_gate_cell ICGx2_ASAP7_75t_L
set cts_partition_insertion 0
set cts_balance_tolerance 20
set cts_balance_buffer BUFx4_ASAP7_75t_L
# Clock buffers sit within a micron of a supply strap (static drop)
set clock_strap_distance 1.0

# Hold repair at the fast corner
set repair_hold_margin 10
set repair_hold_buffer_percent 30
# Headroom for the routed wires: slew at global route, setup after routing.
# Run 17 missed setup by 3.1 and 3.2 ps at sign-off after a post-route
# repair to 5 ps, and two D pins of the queue broke the slew limit.
set repair_slew_margin 20
set eco_setup_margin 15

# Global route with the kit's usual capacity cut
set route_adjustment 0.25

# Head and pop registers in an array at the east edge (heads.tcl): three
# columns over the 8 um west of the last micron, beside the east pins
set head_array_width 8.0
set head_array_columns 3
source flow/xbar_queue/heads.tcl
