# The lane clock groups of the earlier constraints, added after the constraints are read
set_clock_groups -asynchronous -name lane_clocks \
  -group [get_clocks rx_clk0] -group [get_clocks rx_clk1] -group [get_clocks rx_clk2] -group [get_clocks rx_clk3]
