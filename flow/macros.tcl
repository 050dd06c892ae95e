# Macro placement by instance path

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]

# Origins go on a 0.432 um grid in x (site 0.054, M5 pitch 0.048) and a
# 2.16 um grid in y (row 0.27, M4 pitch 0.048), so macro pins land on tracks.
proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Database names keep a backslash before brackets that are not bus indices
proc db_name { path } {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $path]
}

proc macro { path } {
  set inst [[ord::get_db_block] findInst [db_name $path]]
  if { $inst == "NULL" } {
    utl::error FLW 901 "Macro $path not found"
  }
  return $inst
}

proc put { path x y orientation } {
  set inst [macro $path]
  place_macro -macro_name [db_name $path] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc width_of { path } {
  set master [[macro $path] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of { path } {
  set master [[macro $path] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every fakeram has its pins on the west edge in R0, so MY turns them east.
# A pair stands as MY then R0 with both pin edges on one channel.
set channel 10.08
set video_width [width_of u_repack.g_video\[0\].u_video_lo.u_ram]
set video_height [height_of u_repack.g_video\[0\].u_video_lo.u_ram]
set north_y [snap_down [expr {$core_uy - $video_height}] 2.16]

# Video banks, north row
# Banks 0 and 1 stand at the west end, banks 2 and 3 at the east end, and the
# repacker's own logic takes the middle of the row.
set x [snap_up $core_lx 0.432]
foreach bank {0 1} {
  put u_repack.g_video\[$bank\].u_video_lo.u_ram $x $north_y MY
  set x [snap_up [expr {$x + $video_width + $channel}] 0.432]
  put u_repack.g_video\[$bank\].u_video_hi.u_ram $x $north_y R0
  set x [snap_up [expr {$x + $video_width}] 0.432]
}

set x [snap_down [expr {$core_ux - $video_width}] 0.432]
foreach bank {3 2} {
  put u_repack.g_video\[$bank\].u_video_hi.u_ram $x $north_y R0
  set x [snap_down [expr {$x - $channel - $video_width}] 0.432]
  put u_repack.g_video\[$bank\].u_video_lo.u_ram $x $north_y MY
  set x [snap_down [expr {$x - $video_width}] 0.432]
}

# Island buffer, under the repacker
set center_x [expr {($core_lx + $core_ux) / 2}]
set island_width [width_of u_repack.u_island_lo.u_ram]
set island_height [height_of u_repack.u_island_lo.u_ram]
set island_y [snap_down [expr {$north_y - $island_height}] 2.16]
set island_lo_x [snap_down [expr {$center_x - $channel / 2 - $island_width}] 0.432]
set island_hi_x [snap_up [expr {$center_x + $channel / 2}] 0.432]
put u_repack.u_island_lo.u_ram $island_lo_x $island_y MY
put u_repack.u_island_hi.u_ram $island_hi_x $island_y R0

# Descriptor queues, back to back with the island macros
# Their pins sit on the 6 um west edge at 0.09 um, so they stay R0 or MY and
# face the open logic area, never the island macros.
set queue_width [width_of u_repack.u_video_queue.u_ram]
set queue_y [snap_down [expr {$north_y - 4.32 - [height_of u_repack.u_video_queue.u_ram]}] 2.16]
put u_repack.u_video_queue.u_ram [snap_down [expr {$island_lo_x - $queue_width}] 0.432] \
  $queue_y R0
put u_repack.u_island_queue.u_ram [snap_up [expr {$island_hi_x + $island_width}] 0.432] \
  $queue_y MY

# Deskew buffers, south edge
# Each stands at the west end of its lane's quarter, pins east towards the
# lane's logic and pins.
for {set lane 0} {$lane < 4} {incr lane} {
  set x [snap_up [expr {$core_lx + $lane * $core_width / 4}] 0.432]
  put g_lane\[$lane\].u_deskew.u_buffer.u_ram $x [snap_up $core_ly 2.16] MY
}
