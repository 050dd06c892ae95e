# Legal sites for the ECO's new cells, every start cell locked in place
#
# Run as: openroad -exit eco/place.tcl, with ECO_PATCHED_ODB, ECO_PLACED_ODB,
# ECO_PLACE_REPORT and FILL_CELLS set. Fill cells are taken out only around
# the new cells, and those that no new cell overlaps go back with their own
# name, master and place. The holes left around the new cells are filled again.

read_db $::env(ECO_PATCHED_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Start cells and new cells
set new_cells {}
set start {}
foreach inst [$block getInsts] {
  if { [string match eco1* [$inst getName]] } {
    lappend new_cells $inst
  } else {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
                                      [$inst getPlacementStatus]]
  }
}
utl::info FLW 1120 "[llength $new_cells] new cells, [dict size $start] start cells"

# Fill cells in a window of six sites and one row around each new cell,
# looked up by row
set fill_rows {}
foreach fill [$block getInsts] {
  if { [is_fill $fill] } {
    set box [$fill getBBox]
    dict lappend fill_rows [$box yMin] [list [$fill getName] [$box xMin] [$box xMax]]
  }
}
set window_x [expr {6 * $site_width}]
set taken {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set y [expr {$y - $y % $row_height}]
  set x1 [expr {$x - $window_x}]
  set x2 [expr {$x + [[$inst getMaster] getWidth] + $window_x}]
  foreach row [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
    if { ![dict exists $fill_rows $row] } {
      continue
    }
    foreach entry [dict get $fill_rows $row] {
      lassign $entry name left right
      if { $right > $x1 && $left < $x2 && ![dict exists $taken $name] } {
        dict set taken $name [dict get $start $name]
      }
    }
  }
}
foreach name [dict keys $taken] {
  odb::dbInst_destroy [$block findInst $name]
}
utl::info FLW 1121 "[dict size $taken] fill cells taken out around the new cells"

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if { ![string match eco1* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set status [catch {check_placement -verbose} message]
if { $status } {
  utl::error FLW 1129 "placement check failed: $message"
}

# Fill cells that no new cell overlaps go back as they were
proc overlaps_new { box } {
  global new_cells
  foreach inst $new_cells {
    set other [$inst getBBox]
    if { [$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
         && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax] } {
      return 1
    }
  }
  return 0
}

set restored 0
set removed {}
foreach name [dict keys $taken] {
  lassign [dict get $taken $name] x y orient master status
  set master [[ord::get_db] findMaster $master]
  set fill [odb::dbInst_create $block $master $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  if { [overlaps_new [$fill getBBox]] } {
    odb::dbInst_destroy $fill
    lappend removed $name
  } else {
    $fill setPlacementStatus $status
    incr restored
  }
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect

# Start cells get their own status back, and none may have moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    continue
  }
  lassign [dict get $start $name] x y orient master status
  $inst setPlacementStatus $status
  if { [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [list $x $y $orient $master] } {
    lappend moved $name
  }
}
set added_fill [lmap inst [$block getInsts] {
  expr {[string match ECO1_FILL_* [$inst getName]] ? [$inst getName] : [continue]}
}]

set channel [open $::env(ECO_PLACE_REPORT) w]
foreach name [lsort $removed] {
  puts $channel "fill removed $name [lindex [dict get $taken $name] 3]"
}
foreach name [lsort $added_fill] {
  puts $channel "fill added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $moved] {
  puts $channel "moved $name"
}
foreach inst $new_cells {
  puts $channel "placed [$inst getName] [$inst getLocation]"
}
close $channel

utl::info FLW 1122 "$restored fill cells back in place, [llength $removed] removed under new cells,\
  [llength $added_fill] added in the holes; [llength $moved] start cells moved"
if { [llength $moved] > 0 } {
  utl::error FLW 1123 "start cells moved: [lrange $moved 0 9]"
}
write_db $::env(ECO_PLACED_ODB)
