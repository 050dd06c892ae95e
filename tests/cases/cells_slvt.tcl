# A cell mix that report_cells.tcl must reject: every third LVT cell swapped to its SLVT twin

set block [ord::get_db_block]
set position 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr position
  if { $position % 3 == 0 } {
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $name]]
  }
}
