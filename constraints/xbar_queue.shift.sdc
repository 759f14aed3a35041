# Queueing partition, scan shift mode

# Scan clock, on the partition's clk port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan enable high, so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the pointer banks and count macros by 10%, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port drivers and loads
# Leave the drivers out when a timing view is written, because write_timing_model adds their delay to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Measure budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# A port has 70% of the scan period outside, split as in functional mode, and a minimum of 0 as there.
set budget 7000

# Scan chain ends
set_input_delay {*}$outside -max $budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Functional ports
set_input_delay {*}$outside -max $budget [get_ports {rst_n desc_valid desc_cell desc_fanout alloc_take pop_valid rel_* cfg_valid cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n desc_valid desc_cell desc_fanout alloc_take pop_valid rel_* cfg_valid cfg_write cfg_addr cfg_wdata}]
set_output_delay {*}$outside -max $budget [get_ports {desc_credit alloc_valid alloc_row alloc_prefer head_valid head_cell cfg_rvalid cfg_rdata}]
set_output_delay {*}$outside -min 0 [get_ports {desc_credit alloc_valid alloc_row alloc_prefer head_valid head_cell cfg_rvalid cfg_rdata}]
