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
place_pin -pin_name core_clk -layer M5 -location [list $center_x $die_uy] -pin_size {0.024 0.2}
set_io_pin_constraint -pin_names [concat [ports {cfg_* core_rst_n scan_en test_mode}] \
  [bus scan_in 16] [bus scan_out 16]] -region top:[expr {$center_x - 24.0}]-[expr {$center_x - 1.0}]
set_io_pin_constraint -pin_names [ports tun_*] \
  -region top:[expr {$center_x + 1.0}]-[expr {$center_x + 24.0}]

# West and east: pass-through bus at mid-height
set_io_pin_constraint -pin_names [concat [bus pt_in_data 256] pt_in_valid] \
  -region left:[expr {$middle_y - 20.0}]-[expr {$middle_y + 20.0}] -group -order
set_io_pin_constraint -pin_names [concat [bus pt_out_data 256] pt_out_valid] \
  -region right:[expr {$middle_y - 20.0}]-[expr {$middle_y + 20.0}] -group -order
