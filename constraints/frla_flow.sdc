# Flow constraints: functional clocks, with scan_en and test_mode left free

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

# Shared budgets and exceptions
# ORFS reads a copy of this file from its results folder, so the shared file is then found from the flow's design folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/frla_common.tcl]} {
    set constraints_dir [file normalize $::env(DESIGN_DIR)/../constraints]
}
source $constraints_dir/frla_common.tcl

# Lanes
# The PHY launches data and clock together at our boundary, so lane inputs count from the rx_clkN pin.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx_data$lane* rx_valid$lane"]
    set_input_delay -clock rx_clk$lane -max 1200 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 100 $lane_inputs
}

# Test inputs
# scan_en and test_mode stay free here, so that every clock gate passes its edge and shift paths get hold repair.
# They are timed from core_clk like other core inputs. Into the lanes they would fall under the 800 ps bound of the
# lane crossings, which is meant for the read pointer; both are static in operation and in shift, so there they get
# one lane clock period.
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -max 0 $test_ports
set_input_delay {*}$core_arrival -min 0 $test_ports
set_max_delay -ignore_clock_latency 3000 -from $test_ports -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
