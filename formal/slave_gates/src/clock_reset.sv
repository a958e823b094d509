// -----------------------------------------------------------------------------
// clock_reset.sv : core resets, AXI4-Lite clock and reset
// -----------------------------------------------------------------------------

module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axil_rst_n,
  input  logic       scan_en,
  output logic       axil_clk,
  output logic       axil_clk_out,
  output logic       line_reset,
  output logic       stream_reset,
  output logic       control_reset,
  output logic [3:0] feed_rst_n,
  output logic       slave_reset,
  output logic       slave_flag_reset,
  output logic       slave_ready_gate,
  output logic       slave_answer_gate
);

  localparam logic [2:0] HOLD_CYCLES = 3'd7;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;

  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // One register per region and per partition
  always_ff @(posedge clk) begin
    line_reset    <= !core_rst_n_sync;
    stream_reset  <= !core_rst_n_sync;
    control_reset <= !core_rst_n_sync;
    feed_rst_n    <= {4{core_rst_n_sync}};
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite clock
  // ---------------------------------------------------------------------------

  // The divider is cleared three cycles after the core reset register rises,
  // so at least one axil_clk edge samples slave_reset before the clock stops.
  logic [2:0] clear_delay;
  logic       divider_clear;

  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[1:0], !core_rst_n_sync};
  end

  assign divider_clear = clear_delay[2];

  clock_divider u_divider (
    .clk         (clk),
    .clear       (divider_clear),
    .scan_en     (scan_en),
    .divided_clk (axil_clk)
  );

  // Forwarded copy for the AXI4-Lite master
  BUFx4_ASAP7_75t_R u_clock_out_buffer (
    .A (axil_clk),
    .Y (axil_clk_out)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite reset
  // ---------------------------------------------------------------------------

  logic       axil_rst_n_sync;
  logic       slave_request;
  logic       flag_request;
  logic [2:0] slave_hold;
  logic [2:0] flag_hold;

  sync_cell u_axil_sync (
    .clk (clk),
    .d   (axil_rst_n),
    .q   (axil_rst_n_sync)
  );

  // Slave reset, held eight cycles past the restart of axil_clk
  assign slave_request = !axil_rst_n_sync || !core_rst_n_sync || divider_clear;

  always_ff @(posedge clk) begin
    if (slave_request)
      slave_hold <= HOLD_CYCLES;
    else if (slave_hold != 3'd0)
      slave_hold <= slave_hold - 3'd1;
  end

  always_ff @(posedge clk) begin
    slave_reset <= slave_request || (slave_hold != 3'd0);
  end

  // The pending-access flags see only axil_rst_n. Their hold count stops
  // while axil_clk is stopped, so a reset that ends inside a core reset
  // still reaches the flags on four axil_clk edges.
  assign flag_request = !axil_rst_n_sync;

  always_ff @(posedge clk) begin
    if (flag_request)
      flag_hold <= HOLD_CYCLES;
    else if ((flag_hold != 3'd0) && !divider_clear)
      flag_hold <= flag_hold - 3'd1;
  end

  always_ff @(posedge clk) begin
    slave_flag_reset <= flag_request || (flag_hold != 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Slave output gates
  // ---------------------------------------------------------------------------

  // The slave's readies and valids are forced low from these registers,
  // because at power-up the divider can be cleared before axil_clk has reset
  // the slave. They change only at clk edges where axil_clk rises, or while
  // the divider stays cleared through the next edge, so their paths to the
  // axil_* outputs take two clk cycles. axil_phase copies the divider's
  // register and equals it from the divider's first clear on.
  logic axil_phase;
  logic gate_update;

  always_ff @(posedge clk) begin
    if (divider_clear && !scan_en)
      axil_phase <= 1'b0;
    else
      axil_phase <= !axil_phase;
  end

  assign gate_update = (!axil_phase && !(divider_clear && !scan_en)) || (divider_clear && clear_delay[1]);

  always_ff @(posedge clk) begin
    if (gate_update) begin
      slave_ready_gate  <= slave_request || (slave_hold != 3'd0);
      slave_answer_gate <= flag_request || (flag_hold != 3'd0);
    end
  end

endmodule
