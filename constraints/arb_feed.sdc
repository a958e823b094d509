# ------------------------------------------------------------------------------
# arb_feed.sdc : feed partition, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The flow sets clock_tree_built once the tree exists and reads this file again,
# so that port budgets follow the propagated clock. Sign-off always sets it.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds scan shift off, since the scan ports get their delays
# with the chains. Without it the scan enable pins are unconstrained endpoints.
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# Core clock interfaces
# ==============================================================================

# Every port is registered here and again by a top station beside the pins.
# The station's share of the cycle is 150 ps on each side of the boundary.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Line inputs
set line_inputs [get_ports {line_a_* line_b_*}]
set_input_delay {*}$core -max 150 $line_inputs
set_input_delay {*}$core -min 0   $line_inputs

# Timestamp bus
set_input_delay {*}$core -max 150 [get_ports ts_value*]
set_input_delay {*}$core -min 0   [get_ports ts_value*]

# Egress stream
set egress_outputs [get_ports {egr_tdata* egr_tvalid}]
set_input_delay  {*}$core -max 150 [get_ports egr_tready]
set_input_delay  {*}$core -min 0   [get_ports egr_tready]
set_output_delay {*}$core -max 150 $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs

# Register port
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata* cfg_err}]
set_input_delay  {*}$core -max 150 $register_inputs
set_input_delay  {*}$core -min 0   $register_inputs
set_output_delay {*}$core -max 150 $register_outputs
set_output_delay {*}$core -min 0   $register_outputs

# Gap events
set gap_outputs [get_ports {gap_valid gap_unit* gap_seq* gap_count*}]
set_input_delay  {*}$core -max 150 [get_ports gap_ready]
set_input_delay  {*}$core -min 0   [get_ports gap_ready]
set_output_delay {*}$core -max 150 $gap_outputs
set_output_delay {*}$core -min 0   $gap_outputs

# Wake and reset
set control_inputs [get_ports {wake rst_n}]
set_input_delay {*}$core -max 150 $control_inputs
set_input_delay {*}$core -min 0   $control_inputs

# Scan ports
# They carry no data while scan_en is low, and take the budget of the other
# ports so that no input is left without a delay.
set_input_delay  {*}$core -max 150 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 150 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

