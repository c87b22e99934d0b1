# CLOCKS
# The tester drives all three clock ports from one 20 MHz shift clock, so paths between them are timed as synchronous.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name rx_clk -period 50.0 [get_ports rx_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk rx_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift holds the scan enable high, so every scan flop takes the previous flop of its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test mode high, so the resets bypass their synchronisers, the clock gates stay open and no SRAM is enabled.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n grad_valid grad_data[*] refill_valid refill_data[*] scan_in[*]}]
set_input_delay {*}$outside -max 20.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs

set core_outputs [get_ports {grad_ready refill_ready rf_valid rf_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 20.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# RX_CLK
set outside [at_mean_arrival rx_clk]

set rx_inputs [get_ports {rx_rst_n rx_in_valid rx_in_data[*]}]
set_input_delay {*}$outside -max 20.0 $rx_inputs
set_input_delay {*}$outside -min 0.0 $rx_inputs

set rx_outputs [get_ports {rx_out_valid rx_out_data[*]}]
set_output_delay {*}$outside -max 20.0 $rx_outputs
set_output_delay {*}$outside -min 0.0 $rx_outputs

# RING_CLK
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -max 20.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs
