# A floorplan that check_floorplan.tcl must reject: the outline that the
# flow's 52% utilization gave for the RTL of commit 54f39f4 (run v13), in
# place of the outline fixed at RTL freeze

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [odb::Rect]
$outline init 0 0 [expr {round(220.694 * $dbu)}] [expr {round(148.577 * $dbu)}]
$block setDieArea $outline
