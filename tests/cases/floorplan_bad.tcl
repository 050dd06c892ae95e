# A floorplan that check_floorplan.tcl must reject: the video queue turned R180
# and one pass-through input moved from the west edge to the north edge

set block [ord::get_db_block]

set queue [$block findInst u_repack.u_video_queue.u_ram]
$queue setPlacementStatus PLACED
$queue setOrient R180
$queue setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm "pt_in_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin [[$block getTech] findLayer M5] $x [expr {[$die yMax] - $height}] \
  [expr {$x + $width}] [$die yMax]
