# Hand-off views of a signed-off level

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
source flow/lib/common.tcl
read_timing_libraries [list $corner]
read_db $build_dir/final.odb
set_flow_derates
set ::clock_tree_built 1

# Read a run-time copy of the functional constraints without
# set_driving_cell, because write_timing_model adds the driver's delay to
# every arc. The committed file is handed off as it is.
set view_sdc $out_dir/work/$level.func.view.sdc
file mkdir [file dirname $view_sdc]
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $lines] - 1} {
  flow_fail "handoff: expected one set_driving_cell line in $sdc_file, found [expr {[llength $lines] - [llength $kept]}]"
}
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
read_constraints $view_sdc
set_flow_parasitics
read_spef $build_dir/final.spef

# Timing view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
puts "handoff: wrote $out_dir/${level}_$corner.lib"
if {$corner ne "ss"} {
  exit 0
}

# Subtract one rectangle from another, as up to four rectangles
proc subtract_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$hy1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $hy1]
  }
  if {$hy2 < $y2} {
    lappend pieces [list $x1 $hy2 $x2 $y2]
  }
  set low [expr {max($y1, $hy1)}]
  set high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} {
    lappend pieces [list $x1 $low $hx1 $high]
  }
  if {$hx2 < $x2} {
    lappend pieces [list $hx2 $low $x2 $high]
  }
  return $pieces
}

# Physical view. The block's own routing obstructions (the top's M7
# corridors) are room kept for the chip's wires, so they are cut out of the
# view's obstructions on their layer.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set holes [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] \
    [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set full_lef $out_dir/work/$level.full.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set channel [open $full_lef]
set lines [split [read $channel] \n]
close $channel
set output {}
set in_obstructions 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
  }
  if {$in_obstructions && [dict exists $holes $layer]
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach hole [dict get $holes $layer] {
      set remaining {}
      foreach piece $pieces {
        lappend remaining {*}[subtract_rect $piece $hole]
      }
      set pieces $remaining
    }
    foreach piece $pieces {
      lappend output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent {*}$piece]
    }
    incr cut
    continue
  }
  lappend output $line
}
if {[dict size $holes] > 0 && $cut == 0} {
  flow_fail "handoff: no obstruction in $full_lef on [dict keys $holes]"
}
set channel [open $out_dir/$level.lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "handoff: wrote $out_dir/$level.lef, [dict size $holes] layers with room cut out of $cut obstructions"

# Pin order from the signed-off database
write_pin_order $out_dir/${level}_pins.txt
puts "handoff: wrote $out_dir/${level}_pins.txt"
