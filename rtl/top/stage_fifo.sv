// -----------------------------------------------------------------------------
// stage_fifo.sv : SRAM staging FIFO with register bypass
// -----------------------------------------------------------------------------

module stage_fifo (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  localparam logic [8:0] DEPTH = 9'd256;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic         tail_valid;
  logic [127:0] tail_data;
  logic         draining;
  logic [8:0]   stored;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         read_pending;
  logic [127:0] memory_rdata;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic       pop;
  logic       take;
  logic [1:0] held;
  logic       to_queue;
  logic       to_memory;
  logic       read_issue;
  logic       push;
  logic [1:0] queue_count;
  logic [8:0] stored_next;
  logic       draining_next;

  assign pop  = head_valid && out_ready;
  assign take = in_valid && in_ready;

  // Words left in the output queue after this cycle's pop
  assign held = {1'b0, head_valid} + {1'b0, tail_valid} - {1'b0, pop};

  // Input goes to the queue only while the SRAM is empty
  assign to_queue  = take && (stored == 9'd0) && (held != 2'd2);
  assign to_memory = take && !to_queue;

  // A read is issued only when its word is sure of a queue slot
  assign read_issue = draining && (stored != 9'd0) && ((held + {1'b0, read_pending}) < 2'd2);

  assign push        = to_queue || read_pending;
  assign queue_count = held + {1'b0, push};

  always_comb begin
    stored_next = stored;
    if (to_memory)
      stored_next = stored + 9'd1;
    else if (read_issue)
      stored_next = stored - 9'd1;
  end

  // Draining starts at the first pop with words in the SRAM and ends when
  // the last read has landed.
  always_comb begin
    if (draining)
      draining_next = (stored_next != 9'd0) || read_issue;
    else
      draining_next = (stored != 9'd0) && pop;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
      draining      <= 1'b0;
      stored        <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_pending  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      head_valid   <= queue_count != 2'd0;
      tail_valid   <= queue_count == 2'd2;
      draining     <= draining_next;
      stored       <= stored_next;
      read_pending <= read_issue;
      in_ready     <= !draining_next && (stored_next != DEPTH);
      if (to_memory)
        write_pointer <= write_pointer + 8'd1;
      if (read_issue)
        read_pointer <= read_pointer + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  logic [127:0] push_data;

  // SRAM read data is captured in the cycle it appears.
  assign push_data = read_pending ? memory_rdata : in_data;

  always_ff @(posedge clk) begin
    if (pop && tail_valid)
      head_data <= tail_data;
    else if (push && (!head_valid || pop))
      head_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (push && (head_valid && (tail_valid || !pop)))
      tail_data <= push_data;
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

  // ---------------------------------------------------------------------------
  // Staging SRAM
  // ---------------------------------------------------------------------------

  logic       memory_enable;
  logic [7:0] memory_addr;

  assign memory_enable = to_memory || read_issue;
  assign memory_addr   = to_memory ? write_pointer : read_pointer;

  sram_256x128 u_memory (
    .clk    (clk),
    .enable (memory_enable),
    .write  (to_memory),
    .addr   (memory_addr),
    .wdata  (in_data),
    .rdata  (memory_rdata)
  );

endmodule
