# rx_clk1 moved onto the rx_clk0 port beside rx_clk0, so lane 0 launches on one lane clock and captures on the other
create_clock -name rx_clk1 -period 3000 -add [get_ports rx_clk0]
set_propagated_clock [get_clocks rx_clk1]
