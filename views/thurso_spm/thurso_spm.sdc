# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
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
# Functional use holds the scan enable low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds test mode low, so the reset synchronisers, clock gates and SRAM enables work normally.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK: GRADIENT
set outside [at_mean_arrival core_clk]

set gradient_inputs [get_ports {grad_valid grad_data[*]}]
set_input_delay {*}$outside -max 3.4 $gradient_inputs
set_input_delay {*}$outside -min 0.0 $gradient_inputs
set_output_delay {*}$outside -max 3.4 [get_ports grad_ready]
set_output_delay {*}$outside -min 0.0 [get_ports grad_ready]

# CORE_CLK: REFILL
set refill_inputs [get_ports {refill_valid refill_data[*]}]
set_input_delay {*}$outside -max 3.8 $refill_inputs
set_input_delay {*}$outside -min 0.0 $refill_inputs
set_output_delay {*}$outside -max 3.8 [get_ports refill_ready]
set_output_delay {*}$outside -min 0.0 [get_ports refill_ready]

# CORE_CLK: RF OUTPUT
set rf_outputs [get_ports {rf_valid rf_data[*]}]
set_output_delay {*}$outside -max 4.3 $rf_outputs
set_output_delay {*}$outside -min 0.0 $rf_outputs

# CORE_CLK: RESET
# core_rst_n is sampled by the core's two-flop synchroniser and asserts the ring node's copy asynchronously, so every path from it is bounded by one core period rather than timed.
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchroniser takes core_rst_n at any time, so its hold check has no meaning.
set_false_path -hold -from [get_ports core_rst_n]

# CORE_CLK: SCAN
# The chains are stitched after global placement, and only from then on does scan_in reach a flop.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside 0.0 $scan_inputs
if {[llength [get_fanout -from $scan_inputs -endpoints_only -flat]]} {
    # Scan data is captured only while scan_en is high, so here one core period bounds it and no budget applies.
    set_max_delay 8.51 -from $scan_inputs
}

# RX_CLK: PASS-THROUGH
set outside [at_mean_arrival rx_clk]

set rx_inputs [get_ports {rx_in_valid rx_in_data[*]}]
set_input_delay {*}$outside -max 4.5 $rx_inputs
set_input_delay {*}$outside -min 0.0 $rx_inputs

set rx_outputs [get_ports {rx_out_valid rx_out_data[*]}]
set_output_delay {*}$outside -max 5.0 $rx_outputs
set_output_delay {*}$outside -min 0.0 $rx_outputs

# RX_CLK: RESET
# rx_rst_n asserts the pass-through's release synchroniser asynchronously, so it is bounded by one core period rather than timed.
set_input_delay {*}$outside 0.0 [get_ports rx_rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rx_rst_n]
# The release synchroniser takes rx_rst_n at any time, so its hold check has no meaning.
set_false_path -hold -from [get_ports rx_rst_n]

# RING_CLK: REGISTER RING
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -max 20.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# RING_CLK: RESET
# ring_rst_n asserts the ring's release synchroniser asynchronously, so it is bounded by one core period rather than timed.
set_input_delay {*}$outside 0.0 [get_ports ring_rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports ring_rst_n]
# The release synchroniser takes ring_rst_n at any time, so its hold check has no meaning.
set_false_path -hold -from [get_ports ring_rst_n]

# RING TO CORE REGISTER HANDSHAKE
# The request toggle and reset flag cross through two-flop synchronisers, and the held request is read only after them, so one core period bounds every path.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The ring and core clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# CORE TO RING REGISTER HANDSHAKE
# The acknowledge toggle and reset flag cross through two-flop synchronisers, and the held response is read only after them, so one core period bounds every path.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The core and ring clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
