// -----------------------------------------------------------------------------
// gap_log.sv : gap event ring in the 256 x 32 SRAM
// -----------------------------------------------------------------------------

module gap_log (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [3:0]           gap_valid,
  input  logic [3:0][61:0]     gap_event,
  output logic [3:0]           gap_ready,

  input  logic                 read_start,
  input  logic [7:0]           read_word,
  output logic                 read_done,
  output logic [31:0]          read_data,

  input  logic                 read_index_write,
  input  logic [7:0]           read_index_value,
  input  logic                 overflow_clear,

  output logic [7:0]           write_index,
  output logic [7:0]           read_index,
  output logic [31:0]          overflow_count,
  output logic                 overflow_flag,
  output logic                 log_not_empty
);

  // ---------------------------------------------------------------------------
  // Event registers, one beside each partition
  // ---------------------------------------------------------------------------

  // A single register per link is enough, because the log takes at most one
  // event every two cycles.
  logic [3:0]       event_valid;
  logic [3:0][61:0] event_data;
  logic [3:0]       event_taken;

  assign gap_ready = ~event_valid;

  always_ff @(posedge clk) begin
    for (int feed = 0; feed < 4; feed++) begin
      if (reset)
        event_valid[feed] <= 1'b0;
      else if (gap_valid[feed] && !event_valid[feed])
        event_valid[feed] <= 1'b1;
      else if (event_taken[feed])
        event_valid[feed] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int feed = 0; feed < 4; feed++) begin
      if (gap_valid[feed] && !event_valid[feed])
        event_data[feed] <= gap_event[feed];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry register
  // ---------------------------------------------------------------------------

  logic        entry_valid;
  logic        entry_phase;
  logic [31:0] entry_word0;
  logic [31:0] entry_word1;
  logic        log_full;
  logic        write_request;
  logic        write_go;
  logic        discard;
  logic        entry_done;
  logic        load;

  // An event is held here while its two words are written.
  assign log_full      = (write_index - read_index) >= 8'd128;
  assign discard       = entry_valid && !entry_phase && log_full;
  assign write_request = entry_valid && !discard;
  assign entry_done    = discard || (write_go && entry_phase);
  assign load          = !entry_valid || entry_done;

  // ---------------------------------------------------------------------------
  // Round robin over the partitions
  // ---------------------------------------------------------------------------

  logic [1:0] last_served;
  logic [1:0] chosen;
  logic       chosen_valid;

  always_comb begin
    chosen       = last_served;
    chosen_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (event_valid[last_served + 2'(step) + 2'd1]) begin
        chosen       = last_served + 2'(step) + 2'd1;
        chosen_valid = 1'b1;
      end
    end
  end

  always_comb begin
    event_taken = 4'd0;
    event_taken[chosen] = load && chosen_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_served <= 2'd3;
      entry_valid <= 1'b0;
      entry_phase <= 1'b0;
    end else begin
      if (load && chosen_valid)
        last_served <= chosen;
      if (load)
        entry_valid <= chosen_valid;
      if (entry_done)
        entry_phase <= 1'b0;
      else if (write_go)
        entry_phase <= 1'b1;
    end
  end

  // Word 0 is {feed, unit, count, sequence 47:32}, word 1 sequence 31:0.
  logic [61:0] chosen_event;

  assign chosen_event = event_data[chosen];

  always_ff @(posedge clk) begin
    if (load && chosen_valid) begin
      entry_word0 <= {chosen, chosen_event[61:32]};
      entry_word1 <= chosen_event[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  // A read that meets a write waits one cycle and then takes the port even
  // when the event's second word is due.
  logic       read_pending;
  logic       read_waited;
  logic [7:0] read_address;
  logic       read_go;
  logic       read_issued;

  assign read_go  = read_pending && (read_waited || !write_request);
  assign write_go = write_request && !read_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_waited  <= 1'b0;
      read_issued  <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      if (read_start)
        read_pending <= 1'b1;
      else if (read_go)
        read_pending <= 1'b0;
      read_waited <= read_pending && !read_go;
      read_issued <= read_go;
      read_done   <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      read_address <= read_word;
  end

  // ---------------------------------------------------------------------------
  // Indexes and overflow
  // ---------------------------------------------------------------------------

  // The overflow counter is split in halves with the carry registered one
  // event ahead, so both halves step on the same edge.
  logic overflow_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index    <= 8'd0;
      read_index     <= 8'd0;
      overflow_count <= 32'd0;
      overflow_carry <= 1'b0;
      overflow_flag  <= 1'b0;
    end else begin
      if (write_go && entry_phase)
        write_index <= write_index + 8'd1;
      if (read_index_write)
        read_index <= read_index_value;
      if (discard)
        overflow_count[15:0] <= overflow_count[15:0] + 16'd1;
      if (discard)
        overflow_carry <= overflow_count[15:0] == 16'hFFFE;
      if (discard && overflow_carry)
        overflow_count[31:16] <= overflow_count[31:16] + 16'd1;
      if (discard)
        overflow_flag <= 1'b1;
      else if (overflow_clear)
        overflow_flag <= 1'b0;
    end
  end

  assign log_not_empty = write_index != read_index;

  // ---------------------------------------------------------------------------
  // Log SRAM
  // ---------------------------------------------------------------------------

  logic        memory_enable;
  logic [7:0]  memory_addr;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;

  assign memory_enable = write_go || read_go;
  assign memory_addr   = write_go ? {write_index[6:0], entry_phase} : read_address;
  assign memory_wdata  = entry_phase ? entry_word1 : entry_word0;

  sram_256x32 u_memory (
    .clk    (clk),
    .enable (memory_enable),
    .write  (write_go),
    .addr   (memory_addr),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata)
  );

  // Read data is captured in the cycle it appears.
  always_ff @(posedge clk) begin
    if (read_issued)
      read_data <= memory_rdata;
  end

endmodule
