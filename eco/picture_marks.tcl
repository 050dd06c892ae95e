# The ECO's new cells for the layout picture, each widened to 2 um so that it
# shows at the picture's scale, appended to the box list of flow/picture.tcl

read_db $::env(FRLA_ODB)
set block [ord::get_db_block]
set half [expr {[$block getDbUnitsPerMicron]}]
set out [open $::env(FRLA_BOXES) a]
foreach inst [$block getInsts] {
  if { [string match eco1* [$inst getName]] } {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "eco [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
  }
}
close $out
