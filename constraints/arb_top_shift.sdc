# ------------------------------------------------------------------------------
# arb_top_shift.sdc : top level, scan shift mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]

# The divider keeps running in shift, because its clear is blocked while
# scan_en is high. Its clock is defined on the divider's output buffer, as in
# the functional mode.
set divider_out [get_pins *u_clock_buffer/Y]
if {[llength $divider_out] != 1} {
    error "arb_top_shift.sdc: expected one divider buffer output, found [llength $divider_out]"
}
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $divider_out
create_generated_clock -name axil_clk_out -source $divider_out -master_clock axil_clk \
    -divide_by 1 [get_ports axil_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift: every chain shifts by one bit per clock edge.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cell derate.
foreach sram {fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ==============================================================================
# Drivers and loads
# ==============================================================================

set host_outputs  [get_ports {host_tdata* host_tkeep* host_tvalid}]
set other_outputs [get_ports -filter "direction == output && name !~ host_*" *]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $host_outputs
set_load 5  $other_outputs

# ==============================================================================
# Core clock ports
# ==============================================================================

# Every port gets 30% of its clock's period in and out.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs  [get_ports -filter "direction == input" {line* ts_value* host_tready scan_en}]
set core_outputs [get_ports {host_tdata* host_tkeep* host_tvalid}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_input_delay  {*}$core -max 3000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

# ==============================================================================
# AXI4-Lite clock ports
# ==============================================================================

set slave [at_mean_arrival axil_clk]

set axil_inputs  [get_ports -filter "direction == input && name != axil_rst_n" axil_*]
set axil_outputs [get_ports -filter "direction == output && name != axil_clk_out" axil_*]

set_input_delay  {*}$slave -max 6000 $axil_inputs
set_input_delay  {*}$slave -min 0    $axil_inputs
set_output_delay {*}$slave -max 6000 $axil_outputs
set_output_delay {*}$slave -min 0    $axil_outputs

# Scan chain 8
set_input_delay  {*}$slave -max 6000 [get_ports {scan_in[8]}]
set_input_delay  {*}$slave -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$slave -max 6000 [get_ports {scan_out[8]}]
set_output_delay {*}$slave -min 0    [get_ports {scan_out[8]}]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n and axil_rst_n are asynchronous to clk and each enters a two-stage
# synchronizer on clk. Their wire to the first stage keeps the functional
# mode's bound of 1 ns. Hold is not checked, because the synchronizer accepts
# any arrival.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
