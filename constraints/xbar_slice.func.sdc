# Buffer slice, functional mode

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
set outside [at_mean_arrival clk]

# A port has 70% of the period outside, which is 30% in the register stage at the other end and 40% on top-level wires.
# A minimum of 0 holds both sides of a boundary against the mean clock edge at the pin, so each level closes hold alone and the top-level wire adds margin.
set budget 622.2

# Ingress lanes
set_input_delay {*}$outside -max $budget [get_ports {ing_valid ing_beat ing_buf ing_lane}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_beat ing_buf ing_lane}]

# Bank commands
set_input_delay {*}$outside -max $budget [get_ports cmd_*]
set_input_delay {*}$outside -min 0 [get_ports cmd_*]

# Egress lanes
set_output_delay {*}$outside -max $budget [get_ports egr_lane]
set_output_delay {*}$outside -min 0 [get_ports egr_lane]

# Reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends
set_input_delay {*}$outside -max $budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
