# One M6 VDD strap taken out of the grid
# expect: grid

set block [ord::get_db_block]
set dropped 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      odb::dbSBox_destroy $box
      set dropped 1
      break
    }
  }
  if {$dropped} {
    break
  }
}
