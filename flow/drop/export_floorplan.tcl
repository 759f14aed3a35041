# Frozen floorplan export

set base_db $::env(BASE_DB)
set out_def $::env(FLOORPLAN_DEF)
read_db $base_db
set block [ord::get_db_block]

# Keep the macros and partitions only
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "export: $removed cells removed, [llength [$block getInsts]] macros kept"

# Write the DEF and leave out its signal nets. The pins, special nets,
# rows, tracks and blockages stay as the base floorplan has them.
set full_def $out_def.full
file mkdir [file dirname $out_def]
write_def $full_def
set input [open $full_def]
set output [open $out_def.tmp w]
set skipping 0
set nets 0
while {[gets $input line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$skipping && [regexp {^END NETS} $line]} {
    set skipping 0
    incr nets
  }
}
close $input
close $output
file delete $full_def
if {$nets != 1} {
  puts "FLOW ERROR: export: no NETS section in the DEF of $base_db"
  exit 1
}
file rename -force $out_def.tmp $out_def
puts "export: wrote $out_def from $base_db"
