# Drop floorplan stage

source flow/lib/common.tcl

# Read the netlist and its constraints
read_physical_views
read_timing_libraries {ss ff}
read_verilog $build_dir/synth.v
link_design $level
set_flow_derates
read_constraints $sdc_file
check_constrained

# Outline, rows, tracks, pins, macro places, blockages and power grid of
# the base revision's floorplan
set floorplan_def $::env(FLOORPLAN_DEF)
if {![file exists $floorplan_def]} {
  flow_fail "missing $floorplan_def"
}
# The reader updates only the nets and pins that the netlist has, so the
# supply nets and their pins are made first
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
}
read_def -floorplan_initialize $floorplan_def
check_macros $macro_orientations
check_pins_placed

# Taps, in the rows as the base revision cut them
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Cells that a level places itself, once the rows are cut
if {[llength [info procs after_taps]] > 0} {
  after_taps
}

# Scan flops
source flow/scan/scan_replace.tcl

# Supplies on the imported grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_grid

# Save and report
write_db $build_dir/2_floorplan.odb
write_pin_order $build_dir/pin_order.txt
set usage [utilization]
set summary [open $report_dir/floorplan.rpt w]
puts $summary [format "core_area_um2     %.1f" [dict get $usage core]]
puts $summary [format "macro_area_um2    %.1f" [dict get $usage macros]]
puts $summary [format "cell_area_um2     %.1f" [dict get $usage cells]]
puts $summary [format "utilization_pct   %.1f" [dict get $usage percent]]
puts $summary [format "stage_seconds     %.0f" [stage_seconds]]
close $summary
puts [format "floorplan: utilization %.1f%%, %.0f s" [dict get $usage percent] [stage_seconds]]
