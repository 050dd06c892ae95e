# Boxes of a database for the layout picture: die, regions, macros and cells by kind

read_db $::env(FRLA_ODB)
set block [ord::get_db_block]
set out [open $::env(FRLA_BOXES) w]

proc put_box { out kind box } {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $out die [$block getDieArea]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    put_box $out region $box
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* $name] || [$master getType] == "CORE_SPACER" ||
             [string match {*ENDCAP*} [$master getType]] } {
    continue
  } elseif { [$inst getGroup] != "NULL" } {
    set kind grouped
  } elseif { [regexp {^(DFF|SDF|ASYNC|ICG)} $name] } {
    set kind flop
  } else {
    set kind logic
  }
  put_box $out $kind [$inst getBBox]
}
close $out
