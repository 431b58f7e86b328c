# ----------------------------------------------------------------------------
# cassowary_agg_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# A speed grade sets its core clock period in a file read ahead of this one.
if {![info exists ::core_period]} {
    set ::core_period 8.695
}

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Shift mode holds scan enable and the reset bypass on for the whole pattern load.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ============================================================================
# Variation and environment
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# clk_core interfaces
# ============================================================================
set core_edge [at_mean_arrival clk_core]

# links and output ports at the tester
set core_inputs  [get_ports {link*_valid link*_last link*_data[*] port_a_ready port_b_ready}]
set core_outputs [get_ports {link*_ready link*_credit port_*_valid port_*_start port_*_end port_*_data[*] port_*_strobe[*]}]
set_input_delay  {*}$core_edge 0.0 $core_inputs
set_output_delay {*}$core_edge 0.0 $core_outputs

# scan chains 0 to 6
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# The chip's scan routing takes 16 ns of the 40 ns shift period each way,
# as the ring ports do at the same rate (integration notes, scan chains).
set_input_delay  {*}$core_edge -max 16.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_scan_inputs
set_output_delay {*}$core_edge -max 16.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0  $core_scan_outputs

# ============================================================================
# clk_ring interfaces
# ============================================================================
set ring_edge [at_mean_arrival clk_ring]

# register ring at the tester
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_irq}]
set_input_delay  {*}$ring_edge 0.0 $ring_inputs
set_output_delay {*}$ring_edge 0.0 $ring_outputs

# scan chain 7 holds the clk_ring registers
set_input_delay  {*}$ring_edge -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {scan_out[7]}]

# ============================================================================
# Tester bounds
# ============================================================================
# The tester holds the functional pins steady while the chains shift, so they
# get one shift period as a bound in place of a port budget.
set_max_delay 40.0 -from [concat $core_inputs $ring_inputs]
# Functional outputs are not strobed during shift and take the same bound.
set_max_delay 40.0 -to [concat $core_outputs $ring_outputs]
# ============================================================================
# Resets
# ============================================================================
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0.0 [get_ports rst_ring_n]

# With the bypass on, each reset pin drives its whole domain directly. The
# tester holds it steady through shift, so it gets one period as a bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================
# No chain mixes the clocks. What still crosses is the held handshake data of
# the ring node and the register file, bounded as in functional mode.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound for read data and status held for the synchronized acknowledge.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The tester clocks are independent, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The tester clocks are independent, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
