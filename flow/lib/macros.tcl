# Macro helpers

# Macro x positions snap to 0.432 um, a multiple of the site width and of
# the M1, M3 and M5 pitches
set macro_x_grid 0.432

# Instances of a master, by name
proc find_macros {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    flow_fail "no instance of $master_name"
  }
  return $names
}

proc macro_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a position in microns to a grid, keeping three decimals exact
proc snap {value grid} {
  set steps [expr {round($value / $grid)}]
  return [format %.3f [expr {$steps * round($grid * 1000) / 1000.0}]]
}
