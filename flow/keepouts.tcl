# Keep-outs, placed after the tap cells

proc um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_box { path } {
  set box [[[ord::get_db_block] findInst $path] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Pin edge of a macro: the side of the box nearer to its signal pins
proc pin_side { path } {
  set inst [[ord::get_db_block] findInst $path]
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set pin [$iterm getBBox]
      return [expr {[$pin xMin] < $center ? "west" : "east"}]
    }
  }
}

# Hard blockage over a strip, row by row, around the fixed cells in it
# A hard blockage over a tap or end cap fails the placement check (DPL-0004),
# and both stand in these strips: the end caps at the edge of the macro halo
# and a column of taps wherever the 25 um tap pitch falls.
proc clear_strip { lx ly ux uy } {
  set block [ord::get_db_block]
  set strip_lx [um $lx]
  set strip_ux [um $ux]
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![[$inst getMaster] isBlock] && [$inst isFixed] &&
         [$box xMax] > $strip_lx && [$box xMin] < $strip_ux &&
         [$box yMax] > [um $ly] && [$box yMin] < [um $uy] } {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set fixed [lsort -integer -index 0 $fixed]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_ly [[$block getCoreArea] yMin]
  set row_ly [expr {$core_ly + (([um $ly] - $core_ly) / $row_height) * $row_height}]
  for {set y $row_ly} {$y < [um $uy]} {incr y $row_height} {
    set x $strip_lx
    foreach box $fixed {
      lassign $box box_lx box_ly box_ux box_uy
      if { $box_ly < $y + $row_height && $box_uy > $y } {
        if { $box_lx > $x } {
          odb::dbBlockage_create $block $x $y $box_lx [expr {$y + $row_height}]
        }
        set x [expr {max($x, $box_ux)}]
      }
    }
    if { $x < $strip_ux } {
      odb::dbBlockage_create $block $x $y $strip_ux [expr {$y + $row_height}]
    }
  }
}

# Queue pin faces
# All 65 pins of a 64x28 queue sit on its 6 um short edge, so about 5 um in
# front of that edge is kept clear for their escape wires and hold buffers.
# The blockage is hard, because a soft one stops only global placement and
# detailed placement then fills the strip. It must be removed before hold
# repair after the clock tree.
set face 5.0
foreach queue {u_repack.u_video_queue.u_ram u_repack.u_island_queue.u_ram} {
  lassign [macro_box $queue] lx ly ux uy
  if { [pin_side $queue] == "west" } {
    clear_strip [expr {$lx - $face}] $ly $lx $uy
  } else {
    clear_strip $ux $ly [expr {$ux + $face}] $uy
  }
}
