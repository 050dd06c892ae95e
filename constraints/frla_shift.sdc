# Scan shift mode at 100 MHz on all five clock pins

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 90 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enabled
# scan_en high selects the scan input of every flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Resets taken from the ports
# test_mode high passes each reset port straight through its synchronizer, so the tester controls every reset during shift.
set_case_analysis 1 [get_ports test_mode]

# Shared budgets and exceptions
source [file join [file dirname [file normalize [info script]]] frla_common.tcl]

# Lanes
# During shift the lane inputs carry nothing that is captured, so they simply count from the mean arrival of their clock.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx_data$lane* rx_valid$lane"]
    set lane_arrival [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$lane_arrival -max 1200 $lane_inputs
    set_input_delay {*}$lane_arrival -min 100 $lane_inputs
}
