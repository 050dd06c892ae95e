# A Gray bus that report_gray.tcl must reject: 500 ps more on the wire into one bit of lane 1's write pointer

set stage [get_cells {g_lane[1].u_elastic.u_wr_ptr_sync.stage1[2]*}]
set data_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]
set driver [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $data_pin 500
