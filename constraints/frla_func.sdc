# Functional mode

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 3000 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 90 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs held low
# In operation scan_en and test_mode are held low, so every clock gate follows its enable and every reset passes its synchronizer.
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# Shared budgets and exceptions
source [file join [file dirname [file normalize [info script]]] frla_common.tcl]

# Lanes
# The PHY launches data and clock together at our boundary, so lane inputs count from the rx_clkN pin.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx_data$lane* rx_valid$lane"]
    set_input_delay -clock rx_clk$lane -max 1200 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 100 $lane_inputs
}
