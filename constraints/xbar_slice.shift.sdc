# Buffer slice, scan shift mode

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

# Derate the banks by 10%, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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
set_input_delay {*}$outside -max $budget [get_ports {rst_n ing_* cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ing_* cmd_*}]
set_output_delay {*}$outside -max $budget [get_ports egr_lane]
set_output_delay {*}$outside -min 0 [get_ports egr_lane]
