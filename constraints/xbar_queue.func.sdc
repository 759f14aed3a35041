# Queueing partition, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan enable low, so that only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# A port has 70% of the period outside, which is 30% in the register stage at the other end and 40% on top-level wires.
# A minimum of 0 holds both sides of a boundary against the mean clock edge at the pin, so each level closes hold alone and the top-level wire adds margin.
set budget 622.2

# Descriptors
set_input_delay {*}$outside -max $budget [get_ports {desc_valid desc_cell desc_fanout}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_cell desc_fanout}]
set_output_delay {*}$outside -max $budget [get_ports desc_credit]
set_output_delay {*}$outside -min 0 [get_ports desc_credit]

# Free rows
set_input_delay {*}$outside -max $budget [get_ports alloc_take]
set_input_delay {*}$outside -min 0 [get_ports alloc_take]
set_output_delay {*}$outside -max $budget [get_ports {alloc_valid alloc_row alloc_prefer}]
set_output_delay {*}$outside -min 0 [get_ports {alloc_valid alloc_row alloc_prefer}]

# Queue heads and pops
set_input_delay {*}$outside -max $budget [get_ports pop_valid]
set_input_delay {*}$outside -min 0 [get_ports pop_valid]
set_output_delay {*}$outside -max $budget [get_ports {head_valid head_cell}]
set_output_delay {*}$outside -min 0 [get_ports {head_valid head_cell}]

# Releases
set_input_delay {*}$outside -max $budget [get_ports rel_*]
set_input_delay {*}$outside -min 0 [get_ports rel_*]

# Configuration
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rvalid cfg_rdata}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata}]

# Reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends
set_input_delay {*}$outside -max $budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
