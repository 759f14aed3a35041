# Buffer slice settings

# Outline of 3371 sites by 386 rows, 182 x 104 um snapped outward to sites
# and rows: run 19's routed cells and taps (4,227 um2) and the banks give
# 52.5% of it against the target of 53%
set die_width 182.034
set die_height 104.22
set core_margin 0.27
set clock_ports {clk}

# Banks
set macro_masters {fakeram_256x128}
set macro_orientations {fakeram_256x128 {R0 MY}}
set partitions {}
# Banks sit 8.64 um above the command edge, a multiple of 2.16 um, so that
# their M4 pins fall on M4 tracks and their edges on rows; of the 6.2 um
# of height that the new outline adds, 2.16 go to the command strip under
# the banks and the rest to the strip above them
set bank_y 8.64
set macro_halo 2.0
# Room in front of each bank's pins for its write data logic and about
# five hold buffers an input
set pin_room_min 12.0
# Widths of the column west of the first bank (ingress rows and write
# selects) and of the columns between banks; the east column takes the rest
# (38.3 um). Of the 12 um that the new outline adds in x, 4 go to the west
# column and 8 to the east, whose row array had 0.17 um to spare in run 19.
set west_column 40.0
set inner_column 12.3

# Taps and grid
set tap_distance 25
set grid_script flow/lib/partition_grid.tcl

# Placement and repair
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set repair_timing_after_place 1
set repair_max_utilization 70
# Legalisation after repair took back up to 15 ps, so repair to 20 ps
set repair_setup_margin 20

# Targets of the floorplan check
# Utilization: the routed target of 53%, checked on the placed database
# too; the lower end flags an outline grown past what the cells need
set utilization_band {45 53}
set pin_sides {
  west  {ing_*}
  east  {egr_*}
  south {cmd_* clk rst_n scan_*}
}
set scan_chain_first 0
set scan_chain_count 8
set scan_chain_limit 600

# Clock tree from LVT buffers, like the flops
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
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

# Row flop arrays (rows.tcl): first column and pitch in each outer column
set row_west_x 1.08
set row_west_pitch 3.0
set row_east_pitch 2.8

# Row flops are freed after global placement
source flow/xbar_slice/rows.tcl
