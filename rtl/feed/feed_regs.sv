// -----------------------------------------------------------------------------
// feed_regs.sv : feed configuration registers and counters
// -----------------------------------------------------------------------------

module feed_regs #(
  parameter int NUM_UNITS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Register port
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [9:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,
  output logic                     cfg_err,

  // Configuration
  output logic [NUM_UNITS-1:0]     unit_enable,
  output logic [23:0]              gap_timeout,
  output logic [NUM_UNITS*80-1:0]  session,
  output logic                     expected_load,
  output logic [2:0]               expected_load_unit,
  output logic [63:0]              expected_load_value,
  input  logic [NUM_UNITS*64-1:0]  expected,

  // Line events, line A in bit 0
  input  logic [1:0]               count_packet,
  input  logic [1:0]               count_message,
  input  logic [1:0]               count_malformed,
  input  logic [1:0]               count_unknown,
  input  logic [1:0]               count_overflow,

  // Arbiter events
  input  logic                     emit_valid,
  input  logic [2:0]               emit_unit,
  input  logic                     drop_valid,
  input  logic [2:0]               drop_unit,
  input  logic                     gap_declared,
  input  logic [2:0]               gap_declared_unit,
  input  logic [31:0]              gap_skipped,

  output logic                     busy
);

  localparam int LINE_COUNTERS = 5;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic         req_q;
  logic         write_q;
  logic [9:0]   addr_q;
  logic [31:0]  wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic        global_space;
  logic [5:0]  unit_field;
  logic [2:0]  unit_index;
  logic        unit_space;
  logic [3:0]  unit_reg;

  assign global_space = (addr_q[9:6] == 4'd0);
  assign unit_field   = addr_q[9:4] - 6'd4;
  assign unit_index   = unit_field[2:0];
  assign unit_space   = (addr_q[9:6] != 4'd0) && (unit_field < 6'(NUM_UNITS));
  assign unit_reg     = addr_q[3:0];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [31:0]  line_count [2][LINE_COUNTERS];
  logic [31:0]  session_word [NUM_UNITS][3];
  logic [31:0]  expected_low [NUM_UNITS];
  logic [31:0]  emitted [NUM_UNITS];
  logic [31:0]  dropped [NUM_UNITS];
  logic [31:0]  gaps [NUM_UNITS];
  logic [31:0]  gap_messages [NUM_UNITS];

  logic  write_enable;
  logic  write_global;
  logic  write_unit;

  assign write_enable = req_q && write_q;
  assign write_global = write_enable && global_space;
  assign write_unit   = write_enable && unit_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= '0;
      gap_timeout <= 24'd1024;
    end else begin
      if (write_global && (addr_q[5:0] == 6'h00))
        unit_enable <= wdata_q[NUM_UNITS-1:0];
      if (write_global && (addr_q[5:0] == 6'h01))
        gap_timeout <= wdata_q[23:0];
    end
  end

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit_cfg
    logic  selected;

    assign selected = write_unit && (unit_index == 3'(u));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        session_word[u][0] <= 32'd0;
        session_word[u][1] <= 32'd0;
        session_word[u][2] <= 32'd0;
        expected_low[u]    <= 32'd0;
      end else begin
        if (selected && (unit_reg == 4'h0))
          session_word[u][0] <= wdata_q;
        if (selected && (unit_reg == 4'h1))
          session_word[u][1] <= wdata_q;
        if (selected && (unit_reg == 4'h2))
          session_word[u][2] <= {16'd0, wdata_q[15:0]};
        if (selected && (unit_reg == 4'h3))
          expected_low[u] <= wdata_q;
      end
    end

    assign session[80*u +: 80] = {session_word[u][2][15:0], session_word[u][1], session_word[u][0]};
  end

  // Expected sequence load
  logic [31:0]  selected_low;

  always_comb begin
    selected_low = 32'd0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (unit_index == 3'(u))
        selected_low = expected_low[u];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected_load <= 1'b0;
    else
      expected_load <= write_unit && (unit_reg == 4'h4);
  end

  always_ff @(posedge clk) begin
    if (write_unit && (unit_reg == 4'h4)) begin
      expected_load_unit  <= unit_index;
      expected_load_value <= {wdata_q, selected_low};
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Arbiter events leave its resolve loop unregistered, so they are taken into
  // flops before they reach an adder.
  logic         emit_q;
  logic [2:0]   emit_unit_q;
  logic         drop_q;
  logic [2:0]   drop_unit_q;
  logic         gap_q;
  logic [2:0]   gap_unit_q;
  logic [31:0]  gap_skipped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q <= 1'b0;
      drop_q <= 1'b0;
      gap_q  <= 1'b0;
    end else begin
      emit_q <= emit_valid;
      drop_q <= drop_valid;
      gap_q  <= gap_declared;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid)
      emit_unit_q <= emit_unit;
    if (drop_valid)
      drop_unit_q <= drop_unit;
    if (gap_declared) begin
      gap_unit_q    <= gap_declared_unit;
      gap_skipped_q <= gap_skipped;
    end
  end

  logic [LINE_COUNTERS-1:0]  line_event [2];

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      line_event[line] = {count_overflow[line], count_unknown[line], count_malformed[line], count_message[line], count_packet[line]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < 2; line++) begin
        for (int k = 0; k < LINE_COUNTERS; k++) begin
          line_count[line][k] <= 32'd0;
        end
      end
    end else begin
      for (int line = 0; line < 2; line++) begin
        for (int k = 0; k < LINE_COUNTERS; k++) begin
          if (line_event[line][k])
            line_count[line][k] <= line_count[line][k] + 32'd1;
        end
      end
    end
  end

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        emitted[u]      <= 32'd0;
        dropped[u]      <= 32'd0;
        gaps[u]         <= 32'd0;
        gap_messages[u] <= 32'd0;
      end else begin
        if (emit_q && (emit_unit_q == 3'(u)))
          emitted[u] <= emitted[u] + 32'd1;
        if (drop_q && (drop_unit_q == 3'(u)))
          dropped[u] <= dropped[u] + 32'd1;
        if (gap_q && (gap_unit_q == 3'(u))) begin
          gaps[u]         <= gaps[u] + 32'd1;
          gap_messages[u] <= gap_messages[u] + gap_skipped_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------

  logic [31:0]  read_value;
  logic         read_error;
  logic [31:0]  unit_value [9];

  // Unit registers of the addressed unit
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      unit_value[k] = 32'd0;
    end
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (unit_index == 3'(u)) begin
        unit_value[0] = session_word[u][0];
        unit_value[1] = session_word[u][1];
        unit_value[2] = session_word[u][2];
        unit_value[3] = expected[64*u +: 32];
        unit_value[4] = expected[64*u+32 +: 32];
        unit_value[5] = emitted[u];
        unit_value[6] = dropped[u];
        unit_value[7] = gaps[u];
        unit_value[8] = gap_messages[u];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (global_space) begin
      case (addr_q[5:0])
        6'h00:   read_value = 32'(unit_enable);
        6'h01:   read_value = {8'd0, gap_timeout};
        6'h02:   read_value = 32'(NUM_UNITS);
        6'h10:   read_value = line_count[0][0];
        6'h11:   read_value = line_count[0][1];
        6'h12:   read_value = line_count[0][2];
        6'h13:   read_value = line_count[0][3];
        6'h14:   read_value = line_count[0][4];
        6'h18:   read_value = line_count[1][0];
        6'h19:   read_value = line_count[1][1];
        6'h1A:   read_value = line_count[1][2];
        6'h1B:   read_value = line_count[1][3];
        6'h1C:   read_value = line_count[1][4];
        default: read_error = 1'b1;
      endcase
    end else if (unit_space) begin
      case (unit_reg)
        4'h0:    read_value = unit_value[0];
        4'h1:    read_value = unit_value[1];
        4'h2:    read_value = unit_value[2];
        4'h3:    read_value = unit_value[3];
        4'h4:    read_value = unit_value[4];
        4'h5:    read_value = unit_value[5];
        4'h6:    read_value = unit_value[6];
        4'h7:    read_value = unit_value[7];
        4'h8:    read_value = unit_value[8];
        default: read_error = 1'b1;
      endcase
    end else begin
      read_error = 1'b1;
    end
  end

  // Response two cycles after the request register
  logic         answer_q;
  logic [31:0]  answer_data_q;
  logic         answer_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
      cfg_ack  <= 1'b0;
      cfg_err  <= 1'b0;
    end else begin
      answer_q <= req_q;
      cfg_ack  <= answer_q;
      if (answer_q)
        cfg_err <= answer_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (req_q) begin
      answer_data_q  <= write_q ? 32'd0 : read_value;
      answer_error_q <= read_error;
    end
    if (answer_q)
      cfg_rdata <= answer_data_q;
  end

  assign busy = req_q || answer_q || cfg_ack || expected_load || emit_q || drop_q || gap_q;

endmodule
