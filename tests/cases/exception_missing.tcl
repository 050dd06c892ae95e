# The write-pointer bound of lane 2 dropped after the constraints are read
unset_path_exceptions -setup -from [get_clocks rx_clk2] -to [get_clocks core_clk]
