# A clock tree that report_clock_tree.tcl must reject: one rx_clk2 sink 150 ps later than its tree

set sink [get_pins -of_objects [get_cells {g_lane[2].u_elastic.u_rd_ptr_sync.stage1[0]*}] \
            -filter "lib_pin_name == CLK"]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 150
