// -----------------------------------------------------------------------------
// msg_buffer.sv : two-bank line buffer with space accounting
// -----------------------------------------------------------------------------

module msg_buffer (
  input  logic          clk,
  input  logic          rst_n,

  // Parser writes, one port per bank
  input  logic          write_even_valid,
  input  logic [7:0]    write_even_row,
  input  logic [127:0]  write_even_data,
  input  logic          write_odd_valid,
  input  logic [7:0]    write_odd_row,
  input  logic [127:0]  write_odd_data,

  // Egress read
  input  logic          read_valid,
  input  logic [8:0]    read_addr,
  output logic          read_data_valid,
  output logic [127:0]  read_data,
  output logic [1:0]    hold_busy,

  // Space accounting
  input  logic [9:0]    write_pointer,
  input  logic          pass,
  input  logic [6:0]    pass_words,
  input  logic          unread_valid,
  input  logic [8:0]    unread_addr,
  output logic [9:0]    space_limit,

  output logic          busy
);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic          bank_write_valid [2];
  logic [7:0]    bank_write_row [2];
  logic [127:0]  bank_write_data [2];
  logic          hold_valid [2];
  logic [127:0]  bank_rdata [2];
  logic          read_pending [2];

  assign bank_write_valid[0] = write_even_valid;
  assign bank_write_row[0]   = write_even_row;
  assign bank_write_data[0]  = write_even_data;
  assign bank_write_valid[1] = write_odd_valid;
  assign bank_write_row[1]   = write_odd_row;
  assign bank_write_data[1]  = write_odd_data;

  // A read takes the bank. A write that meets it, or that arrives while an
  // older write is held, waits one entry deep. Egress never reads a bank whose
  // holding register is full, so one entry is enough.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic          read_here;
    logic          hold_write;
    logic          direct_write;
    logic          hold_load;
    logic [7:0]    hold_row;
    logic [127:0]  hold_data;
    logic          sram_enable;
    logic          sram_write;
    logic [7:0]    sram_addr;
    logic [127:0]  sram_wdata;

    assign read_here    = read_valid && (read_addr[0] == 1'(bank));
    assign hold_write   = !read_here && hold_valid[bank];
    assign direct_write = !read_here && !hold_valid[bank] && bank_write_valid[bank];
    assign hold_load    = bank_write_valid[bank] && !direct_write;

    assign sram_enable = read_here || hold_valid[bank] || bank_write_valid[bank];
    assign sram_write  = !read_here;
    assign sram_addr   = read_here ? read_addr[8:1] : (hold_valid[bank] ? hold_row : bank_write_row[bank]);
    assign sram_wdata  = hold_valid[bank] ? hold_data : bank_write_data[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[bank]   <= 1'b0;
        read_pending[bank] <= 1'b0;
      end else begin
        hold_valid[bank]   <= hold_load || (hold_valid[bank] && !hold_write);
        read_pending[bank] <= read_here;
      end
    end

    always_ff @(posedge clk) begin
      if (hold_load) begin
        hold_row  <= bank_write_row[bank];
        hold_data <= bank_write_data[bank];
      end
    end

    sram_256x128 u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (bank_rdata[bank])
    );
  end

  // Read capture
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= read_pending[0] || read_pending[1];
  end

  always_ff @(posedge clk) begin
    if (read_pending[0] || read_pending[1])
      read_data <= read_pending[1] ? bank_rdata[1] : bank_rdata[0];
  end

  assign hold_busy = {hold_valid[1], hold_valid[0]};

  // ---------------------------------------------------------------------------
  // Space accounting
  // ---------------------------------------------------------------------------

  // The oldest unread word arrives three cycles after the egress state that it
  // describes, so the release pointer is delayed to match. Both only move
  // forward, so a late limit is a safe one.
  logic [9:0]  release_ptr;
  logic [9:0]  release_delay [3];
  logic [9:0]  release_distance;
  logic [8:0]  unread_offset;
  logic [9:0]  unread_distance;
  logic [9:0]  release_distance_q;
  logic [9:0]  unread_distance_q;
  logic [9:0]  reference_q;
  logic [9:0]  oldest_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ptr      <= 10'd0;
      release_delay[0] <= 10'd0;
      release_delay[1] <= 10'd0;
      release_delay[2] <= 10'd0;
    end else begin
      if (pass)
        release_ptr <= release_ptr + {3'd0, pass_words};
      release_delay[0] <= release_ptr;
      release_delay[1] <= release_delay[0];
      release_delay[2] <= release_delay[1];
    end
  end

  // An unread word at the write pointer means a full buffer (512 behind)
  assign release_distance = write_pointer - release_delay[2];
  assign unread_offset    = write_pointer[8:0] - unread_addr;
  assign unread_distance  = !unread_valid ? 10'd0 : ((unread_offset == 9'd0) ? 10'd512 : {1'b0, unread_offset});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_distance_q <= 10'd0;
      unread_distance_q  <= 10'd0;
      reference_q        <= 10'd0;
      space_limit        <= 10'd512;
    end else begin
      release_distance_q <= release_distance;
      unread_distance_q  <= unread_distance;
      reference_q        <= write_pointer;
      space_limit        <= reference_q + 10'd512 - oldest_distance;
    end
  end

  assign oldest_distance = (unread_distance_q > release_distance_q) ? unread_distance_q : release_distance_q;

  assign busy = hold_valid[0] || hold_valid[1] || read_pending[0] || read_pending[1] || read_data_valid;

endmodule
