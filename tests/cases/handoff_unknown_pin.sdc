# A hand-off SDC that still sources the sign-off helpers and takes its reference from a flop the netlist lacks
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 470 -clock [get_clocks core_clk] -max -reference_pin [get_pins {u_config.no_such_flop/CLK}] [get_ports cfg_valid]
