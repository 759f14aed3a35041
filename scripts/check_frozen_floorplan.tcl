# Frozen floorplan check

set failures 0
proc verdict {item passed detail} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# Both databases must exist: a missing one is a failure, never a pass
foreach name {BASE DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    verdict inputs 0 "no database in $name"
    exit 1
  }
}
set base_path $::env(BASE)
set database $::env(DB)

# Load the revision under test as the design, and the base beside it
read_db $database
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]
puts "check: $database against $base_path"

# Apply a deliberate fault to the loaded copy
if {[info exists ::env(CASE)]} {
  puts "check: applying $::env(CASE)"
  source $::env(CASE)
}

proc box_text {box} {
  return [format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Compare two lists of shapes or places, and name the first difference
proc compare_lists {item label expected found} {
  set in_base [dict create]
  foreach entry $expected {
    dict set in_base $entry 1
  }
  set in_found [dict create]
  foreach entry $found {
    dict set in_found $entry 1
  }
  set missing [lmap entry $expected { expr {[dict exists $in_found $entry] ? [continue] : $entry} }]
  set extra [lmap entry $found { expr {[dict exists $in_base $entry] ? [continue] : $entry} }]
  set detail "$label: [llength $found] (base [llength $expected])"
  if {[llength $missing] > 0} {
    append detail ", [llength $missing] missing, first [lindex $missing 0]"
  }
  if {[llength $extra] > 0} {
    append detail ", [llength $extra] added, first [lindex $extra 0]"
  }
  verdict $item [expr {[llength $expected] == [llength $found] && [llength $missing] == 0 && [llength $extra] == 0}] $detail
}

# Outline
verdict outline [expr {[box_text [$block getDieArea]] eq [box_text [$base getDieArea]]}] \
  "die [box_text [$block getDieArea]] (base [box_text [$base getDieArea]])"
verdict outline [expr {[box_text [$block getCoreArea]] eq [box_text [$base getCoreArea]]}] \
  "core [box_text [$block getCoreArea]] (base [box_text [$base getCoreArea]])"

# Rows
proc row_list {block} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [[$row getSite] getName] [$row getOrient] $x $y [$row getSiteCount] [$row getSpacing]]
  }
  return [lsort $rows]
}
compare_lists rows rows [row_list $base] [row_list $block]

# Macros and partitions: master, place and orientation
proc macro_list {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend macros [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  return [lsort $macros]
}
set base_macros [macro_list $base]
set macros [macro_list $block]
foreach entry $base_macros {
  set name [lindex $entry 0]
  set found [lsearch -inline -index 0 -exact $macros $name]
  verdict macros [expr {$found eq $entry}] \
    "$name [lrange $entry 1 end][expr {$found eq $entry ? {} : " (found: [lrange $found 1 end])"}]"
}
verdict macros [expr {[llength $macros] == [llength $base_macros]}] \
  "[llength $macros] macros (base [llength $base_macros])"

# Pins: every shape of every pin, supply pins too
proc pin_list {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
      }
    }
    lappend pins [list [$bterm getName] [lsort $shapes]]
  }
  return [lsort -index 0 $pins]
}
set base_pins [pin_list $base]
set pins [pin_list $block]
set moved {}
foreach entry $base_pins {
  set found [lsearch -inline -index 0 -exact $pins [lindex $entry 0]]
  if {$found ne $entry} {
    lappend moved [lindex $entry 0]
  }
}
verdict pins [expr {[llength $moved] == 0 && [llength $pins] == [llength $base_pins]}] \
  "[llength $pins] pins (base [llength $base_pins]), [llength $moved] changed[expr {[llength $moved] ? " (first: [lindex $moved 0])" : {}}]"

# Power grid: special wires and vias by net and layer
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          set shape "[$via getName] [$box getViaXY]"
        } else {
          set layer [[$box getTechLayer] getName]
          set shape "[$box getWireShapeType] [box_text $box]"
        }
        dict lappend shapes "[$net getName] $layer" $shape
      }
    }
  }
  return $shapes
}
set base_grid [grid_shapes $base]
set grid [grid_shapes $block]
foreach key [lsort [dict keys $base_grid]] {
  set found [expr {[dict exists $grid $key] ? [dict get $grid $key] : {}}]
  compare_lists grid $key [lsort [dict get $base_grid $key]] [lsort $found]
}
foreach key [lsort [dict keys $grid]] {
  if {![dict exists $base_grid $key]} {
    verdict grid 0 "$key: [llength [dict get $grid $key]] shapes that the base has not"
  }
}

# Routing obstructions, such as the top's M7 corridors
proc obstruction_list {block} {
  set shapes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
  }
  return [lsort $shapes]
}
compare_lists obstructions obstructions [obstruction_list $base] [obstruction_list $block]

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
