# Flat timing stand-ins from a placed level

# Set defaults for a run outside make
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source flow/lib/common.tcl
set root $::env(FLAT_ROOT)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/3_place.odb"}]

# Refuse to write over the level's final files
if {[file normalize $root/$level] eq [file normalize $build_dir]} {
  flow_fail "FLAT_ROOT $root would overwrite the final files of $level"
}
if {![file exists $database]} {
  flow_fail "missing $database"
}

# Load the placed level
read_timing_libraries {ss}
read_db $database
set_flow_parasitics

# Write the netlist and the placement estimate of every net
file mkdir $root/$level
write_verilog $root/$level/final.v
estimate_parasitics -placement -spef_file $root/$level/final.spef
puts [format "standin: %s netlist and parasitics in %s, %.0f s" $level $root/$level [stage_seconds]]
