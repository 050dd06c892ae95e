# A floorplan that check_floorplan.tcl must reject: core_clk centred on the
# north edge off the M5 grid, as run v8 placed it, and an M7 obstruction
# across the east edge

set block [ord::get_db_block]
set die [$block getDieArea]
set tech [$block getTech]

set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
$pin setPlacementStatus PLACED
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
set x [expr {([$die xMin] + [$die xMax] + 1) / 2}]
odb::dbBox_create $pin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 100}] \
  [expr {$x + 12}] [expr {[$die yMax] + 100}]
$pin setPlacementStatus FIRM

set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbObstruction_create $block [$tech findLayer M7] [expr {[$die xMax] - 1000}] $y \
  [expr {[$die xMax] + 500}] [expr {$y + 2000}]
