# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set center_x [expr {($die_lx + $die_ux) / 2}]
set middle_y [expr {($die_ly + $die_uy) / 2}]

proc ports { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 930 "No port matches $patterns"
  }
  return $names
}

proc bus { name width } {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# South: each lane in its own quarter, east of its deskew macro
for {set lane 0} {$lane < 4} {incr lane} {
  set box [[$block findInst "g_lane\\\[$lane\\\].u_deskew.u_buffer.u_ram"] getBBox]
  set start [expr {[$box xMax] / double($dbu) + 2.0}]
  set end [expr {$start + 20.0}]
  set names [concat rx_clk$lane [bus rx_data$lane 36] rx_valid$lane rx_rst_n$lane]
  set_io_pin_constraint -pin_names $names -region bottom:$start-$end -group -order
}

# North: core clock at the centre, configuration and test to its west,
# tunnel output to its east
# place_pin centres the pin on the location, so the core clock is set half
# its height below the edge to keep it inside the die, and on the M5 track
# nearest the centre.
set clock_height 0.2
set tracks [$block findTrackGrid [[$block getTech] findLayer M5]]
set clock_x [$die xMin]
foreach track [$tracks getGridX] {
  if { abs($track / double($dbu) - $center_x) < abs($clock_x / double($dbu) - $center_x) } {
    set clock_x $track
  }
}
place_pin -pin_name core_clk -layer M5 -pin_size [list 0.024 $clock_height] \
  -location [list [expr {$clock_x / double($dbu)}] [expr {$die_uy - $clock_height / 2}]]
set_io_pin_constraint -pin_names [concat [ports {cfg_* core_rst_n scan_en test_mode}] \
  [bus scan_in 16] [bus scan_out 16]] -region top:[expr {$center_x - 24.0}]-[expr {$center_x - 1.0}]
set_io_pin_constraint -pin_names [ports tun_*] \
  -region top:[expr {$center_x + 1.0}]-[expr {$center_x + 24.0}]

# West and east: pass-through bus at mid-height
set_io_pin_constraint -pin_names [concat [bus pt_in_data 256] pt_in_valid] \
  -region left:[expr {$middle_y - 20.0}]-[expr {$middle_y + 20.0}] -group -order
set_io_pin_constraint -pin_names [concat [bus pt_out_data 256] pt_out_valid] \
  -region right:[expr {$middle_y - 20.0}]-[expr {$middle_y + 20.0}] -group -order

# Supply pins on every M7 strap
# pdngen makes pins of the core grid's straps only, and the denser straps over
# the video macros would be left out of the abstract, so the router's M8 would
# never drop onto them. Each M7 strap without a pin shape gets one, in the same
# pin as the core straps.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] != 1 } {
    utl::error FLW 931 "$net_name does not have exactly one block pin after the power grid"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set pinned {}
  foreach box [$bpin getBoxes] {
    lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      set shape [list M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { $shape ni $pinned } {
        odb::dbBox_create $bpin [$box getTechLayer] {*}[lrange $shape 1 end]
        lappend pinned $shape
        incr added
      }
    }
  }
  utl::info FLW 932 "$net_name: [llength $pinned] pin shapes on M7, $added of them over the macro grids"
}
