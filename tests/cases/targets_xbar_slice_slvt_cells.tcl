# Two logic cells in five swapped to their SLVT twins
# expect: slvt_share

set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $twin
  }
}
