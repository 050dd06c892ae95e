# Derates, port environment, interface budgets and asynchronous exceptions of frla

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays get 10% on each side in place of the 5%.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core-side budgets count from the mean clock arrival at the registers, because the router balances its tree to ours.
# Before the tree is built this gives plain '-clock core_clk'.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Tunnel output
set tunnel_outputs [get_ports {tun_data* tun_valid tun_sop tun_eop}]
set_output_delay {*}$core_arrival -max 420 $tunnel_outputs
set_output_delay {*}$core_arrival -min 0 $tunnel_outputs
set_input_delay {*}$core_arrival -max 470 [get_ports tun_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports tun_ready]

# Configuration
set config_inputs [get_ports {cfg_data* cfg_valid}]
set_input_delay {*}$core_arrival -max 470 $config_inputs
set_input_delay {*}$core_arrival -min 0 $config_inputs
set_output_delay {*}$core_arrival -max 420 [get_ports cfg_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cfg_ready]

# Pass-through bus
set_input_delay {*}$core_arrival -max 470 [get_ports pt_in_*]
set_input_delay {*}$core_arrival -min 0 [get_ports pt_in_*]
set_output_delay {*}$core_arrival -max 470 [get_ports pt_out_*]
set_output_delay {*}$core_arrival -min 0 [get_ports pt_out_*]

# Scan chains
# Chains 0 to 3 shift on rx_clk0 to rx_clk3 and chains 4 to 15 on core_clk. Each scan port is given 30% of its
# chain clock's period outside the block, which is 3 ns at the 10 ns shift clock.
set scan_share 0.3
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 4} {
        set clock rx_clk$chain
        set arrival [at_mean_arrival $clock]
    } else {
        set clock core_clk
        set arrival $core_arrival
    }
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# Lane crossings
# The only paths between core_clk and a lane clock are the elastic buffer's Gray pointers into their first
# synchronizer stage and its entries into rd_data_reg. The clocks are asynchronous, but an asynchronous clock
# group (TCL command manual (2): timing constraints and design analysis, section "Clock groups and routing
# control") would also drop the 800 ps launch-to-capture bound. So each direction gets a data-path bound and no
# hold check, as that manual's section "Path delays and timing exceptions" does for two-flop synchronizers.
# No path joins two lane clocks, so no exception is written between them. A clock group there would match no
# path, and it would hide one that a later change made from the crossing checks.
foreach lane {0 1 2 3} {
    # Write pointer and entries bounded at 800 ps
    set_max_delay -ignore_clock_latency 800 -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

    # No hold check into core_clk
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

    # Read pointer bounded at 800 ps
    set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]

    # No hold check into rx_clkN
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Resets
# Every reset port is asserted asynchronously and released through frla_reset_sync, so it has no input delay.
# Its paths get the 800 ps bound of the crossings, and removal is not checked because the release is synchronized.
set reset_ports [get_ports {core_rst_n rx_rst_n*}]

# The bounds end at the registers and the output ports. With test_mode at 1 a reset also reaches the enable of
# most clock gates, which is not sampled in shift because SE holds the gate open, and the clock tree step clones
# the gates by placement, so bounds without an end would cover a number of enables that follows the placement.
set reset_ends [concat [all_registers] [all_outputs]]

# Reset ports bounded at 800 ps
set_max_delay -ignore_clock_latency 800 -from $reset_ports -to $reset_ends

# No hold or removal check from reset ports
set_false_path -hold -from $reset_ports -to $reset_ends
