# ----------------------------------------------------------------------------
# cassowary_agg_func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# A speed grade sets its core clock period in a file read ahead of this one.
if {![info exists ::core_period]} {
    set ::core_period 8.695
}

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period $::core_period [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan shift and the reset bypass are test functions, held off in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# link ingress
set link_inputs  [get_ports {link*_valid link*_last link*_data[*]}]
set link_outputs [get_ports {link*_ready link*_credit}]
set_input_delay  {*}$core_edge -max 3.9 $link_inputs
set_input_delay  {*}$core_edge -min 0.0 $link_inputs
set_output_delay {*}$core_edge -max 3.5 $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# CSI-2 output ports
set port_inputs  [get_ports {port_a_ready port_b_ready}]
set port_outputs [get_ports {port_*_valid port_*_start port_*_end port_*_data[*] port_*_strobe[*]}]
set_input_delay  {*}$core_edge -max 3.9 $port_inputs
set_input_delay  {*}$core_edge -min 0.0 $port_inputs
set_output_delay {*}$core_edge -max 4.3 $port_outputs
set_output_delay {*}$core_edge -min 0.0 $port_outputs

# ============================================================================
# clk_ring interfaces
# ============================================================================
set ring_edge [at_mean_arrival clk_ring]

# register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_irq}]
set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ============================================================================
# Scan ports
# ============================================================================
# Chains 0 to 6 hold the clk_core registers, chain 7 those of clk_ring.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge 0.0 $core_scan_inputs
set_output_delay {*}$core_edge 0.0 $core_scan_outputs
set_input_delay  {*}$ring_edge 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge 0.0 [get_ports {scan_out[7]}]

# The scan ports carry chain data only while scan_en is high, which this mode
# holds off, so they get one core period as a bound in place of a budget.
set_max_delay $::core_period -from [get_ports {scan_in[*]}]
# The scan outputs carry chain data only in shift mode as well.
set_max_delay $::core_period -to [get_ports {scan_out[*]}]

# ============================================================================
# Resets
# ============================================================================
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0.0 [get_ports rst_ring_n]

# Both resets assert asynchronously and are released through reset_sync, so
# the pins get one core period as a bound in place of a budget.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================
# The ring node and the register file exchange a four-phase handshake through
# sync_2ff, with address and data held in registers while it runs. One core
# period bounds the held data, so it settles before the synchronized request
# is seen in the core.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound for read data and status held for the synchronized acknowledge.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
