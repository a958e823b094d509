# ------------------------------------------------------------------------------
# arb_top.sdc : top level, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# The divided clock is defined on the divider's output buffer and not on its
# register, because the clock tree builder fails on a clock defined on a
# register output.
set divider_out [get_pins *u_clock_buffer/Y]
if {[llength $divider_out] != 1} {
    error "arb_top.sdc: expected one divider buffer output, found [llength $divider_out]"
}
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $divider_out

# Forwarded copy for the AXI4-Lite master, which times the axil_* ports
create_generated_clock -name axil_clk_out -source $divider_out -master_clock axil_clk \
    -divide_by 1 [get_ports axil_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds scan shift off. The shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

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
# Core clock interfaces
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Line inputs
set_input_delay {*}$core -max 400 [get_ports line*]
set_input_delay {*}$core -min 0   [get_ports line*]

# Timestamp bus
set_input_delay {*}$core -max 450 [get_ports ts_value*]
set_input_delay {*}$core -min 0   [get_ports ts_value*]

# Host stream
set_input_delay  {*}$core -max 550 [get_ports host_tready]
set_input_delay  {*}$core -min 0   [get_ports host_tready]
set_output_delay {*}$core -max 550 $host_outputs
set_output_delay {*}$core -min 0   $host_outputs

# ==============================================================================
# AXI4-Lite interface
# ==============================================================================

# The master is clocked by axil_clk_out, so these ports count from that pin.
set axil_inputs  [get_ports -filter "direction == input && name != axil_rst_n" axil_*]
set axil_outputs [get_ports -filter "direction == output && name != axil_clk_out" axil_*]

set_input_delay  -clock axil_clk_out -max 1000 $axil_inputs
set_input_delay  -clock axil_clk_out -min 0    $axil_inputs
set_output_delay -clock axil_clk_out -max 1000 $axil_outputs
set_output_delay -clock axil_clk_out -min 0    $axil_outputs

# The slave's output gates change only at clk edges at which axil_clk rises,
# or while the divider stays cleared through the next edge, so their paths
# to the AXI4-Lite outputs take two clk cycles. formal/slave_gates.sv proves
# this from the divider's first clear on (make proof-gates).
set slave_gates [get_cells {*slave_ready_gate_reg *slave_answer_gate_reg}]
if {[llength $slave_gates] != 2} {
    error "arb_top.sdc: expected two slave gate registers, found [llength $slave_gates]"
}
set_multicycle_path 2 -setup -start -from $slave_gates -to $axil_outputs
set_multicycle_path 1 -hold  -start -from $slave_gates -to $axil_outputs

# ==============================================================================
# Scan ports
# ==============================================================================

# The scan ports carry no data while scan_en is low, so this mode bounds
# their wires to one clk period in place of a port budget. The bound leaves
# out the clock's insertion, since it holds the wire and not a transfer. The
# shift mode times them against their clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to   [get_ports scan_out*]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n and axil_rst_n are asynchronous to clk and each enters a two-stage
# synchronizer on clk. Their wire to the first stage is bounded to one clk
# period, so that a reset takes effect within the synchronizer's latency plus
# one cycle. Hold is not checked, because the synchronizer accepts any arrival.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
