// -----------------------------------------------------------------------------
// desc_queue.sv : descriptor FIFO with head register stage
// -----------------------------------------------------------------------------

// Every descriptor is written to the SRAM at its slot and stays there until
// the head passes it, so the search can read any queued entry. The stage in
// front holds copies of the four oldest entries. Refill reads are issued
// without looking at the same cycle's pop, which keeps pop off the SRAM pins.
// Four entries are needed for one line to drain at one pop per cycle.
module desc_queue (
  input  logic         clk,
  input  logic         rst_n,

  // Push from the line parser
  input  logic         push_valid,
  input  logic [62:0]  push_desc,
  input  logic         push_after_loss,
  output logic         push_ready,

  output logic         occupied,

  // Head stage
  output logic         head0_valid,
  output logic [62:0]  head0_desc,
  output logic [7:0]   head0_slot,
  output logic [7:0]   head0_unit_onehot,
  output logic         head0_after_loss,
  output logic         head1_valid,
  output logic [62:0]  head1_desc,
  output logic [7:0]   head1_slot,
  output logic [7:0]   head1_unit_onehot,
  input  logic         pop,

  // Search beyond the head
  input  logic         search_start,
  input  logic         search_enable,
  output logic         search_valid,
  output logic [62:0]  search_desc,
  output logic         search_after_loss,
  output logic [7:0]   search_slot,
  output logic         search_done
);

  localparam int STAGE = 4;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [8:0]        write_ptr;
  logic [8:0]        head_ptr;
  logic [8:0]        read_ptr;
  logic [8:0]        count;
  logic [8:0]        count_after_write;

  logic              refill_pending;
  logic [7:0]        refill_slot;
  logic [STAGE-1:0]  stage_valid;

  logic              search_run;
  logic [8:0]        search_ptr;
  logic [8:0]        search_end;
  logic              search_more;
  logic              search_at_head;
  logic              search_pending;
  logic [7:0]        search_pending_slot;
  logic              search_word_valid;

  logic              write;
  logic              refill_issue;
  logic              search_issue;
  logic              bypass;
  logic              sram_enable;
  logic [7:0]        sram_addr;
  logic [63:0]       sram_rdata;

  assign count             = write_ptr - head_ptr;
  assign count_after_write = count + {8'd0, write};
  assign occupied          = (write_ptr != head_ptr);

  // ---------------------------------------------------------------------------
  // SRAM port: write, then refill, then search
  // ---------------------------------------------------------------------------

  assign write        = push_valid && push_ready;
  assign refill_issue = !write && (read_ptr != write_ptr) && !stage_valid[3] && !(stage_valid[2] && refill_pending);
  assign search_more  = (search_ptr != search_end);
  assign search_issue = search_run && search_more && search_enable && !write && !refill_issue && !search_start;
  assign sram_enable  = write || refill_issue || search_issue;

  assign sram_addr = write ? write_ptr[7:0] : (refill_issue ? read_ptr[7:0] : search_ptr[7:0]);

  // Bit 63 of each word holds the loss mark
  sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write),
    .addr   (sram_addr),
    .wdata  ({push_after_loss, push_desc}),
    .rdata  (sram_rdata)
  );

  // A push goes straight into the stage when no older entry is still in the
  // SRAM or on its way out of it.
  assign bypass = write && (read_ptr == write_ptr) && !refill_pending && !stage_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      head_ptr       <= '0;
      read_ptr       <= '0;
      refill_pending <= 1'b0;
      push_ready     <= 1'b0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 9'd1;
      if (pop)
        head_ptr <= head_ptr + 9'd1;
      if (refill_issue || bypass)
        read_ptr <= read_ptr + 9'd1;
      refill_pending <= refill_issue;
      push_ready     <= (count_after_write != 9'd256) || pop;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_issue)
      refill_slot <= read_ptr[7:0];
  end

  // ---------------------------------------------------------------------------
  // Head stage
  // ---------------------------------------------------------------------------

  logic         incoming_valid;
  logic [62:0]  incoming_desc;
  logic [7:0]   incoming_slot;
  logic [7:0]   incoming_onehot;
  logic         incoming_after_loss;

  assign incoming_valid      = bypass || refill_pending;
  assign incoming_desc       = refill_pending ? sram_rdata[62:0] : push_desc;
  assign incoming_after_loss = refill_pending ? sram_rdata[63] : push_after_loss;
  assign incoming_slot   = refill_pending ? refill_slot : write_ptr[7:0];
  assign incoming_onehot = 8'd1 << incoming_desc[22:20];

  logic [62:0]       stage_desc [STAGE];
  logic [7:0]        stage_slot [STAGE];
  logic [7:0]        stage_onehot [STAGE];
  logic [STAGE-1:0]  stage_after_loss;
  logic [STAGE-1:0]  stage_valid_next;

  for (genvar entry = 0; entry < STAGE; entry++) begin : g_stage
    logic         above_valid;
    logic         below_valid;
    logic         fill_tail;
    logic         fill_last;
    logic         shift;
    logic         load;
    logic [62:0]  in_desc;
    logic [7:0]   in_slot;
    logic [7:0]   in_onehot;
    logic         in_after_loss;

    if (entry == STAGE - 1) begin : g_top
      assign above_valid   = 1'b0;
      assign in_desc       = incoming_desc;
      assign in_slot       = incoming_slot;
      assign in_onehot     = incoming_onehot;
      assign in_after_loss = incoming_after_loss;
    end else begin : g_inner
      assign above_valid   = stage_valid[entry+1];
      assign in_desc       = shift ? stage_desc[entry+1] : incoming_desc;
      assign in_slot       = shift ? stage_slot[entry+1] : incoming_slot;
      assign in_onehot     = shift ? stage_onehot[entry+1] : incoming_onehot;
      assign in_after_loss = shift ? stage_after_loss[entry+1] : incoming_after_loss;
    end

    if (entry == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = stage_valid[entry-1];
    end

    // Incoming entry lands behind the last valid one, one lower on a pop
    assign fill_tail = incoming_valid && !stage_valid[entry] && below_valid;
    assign fill_last = incoming_valid && stage_valid[entry] && !above_valid;
    assign shift     = pop && above_valid;
    assign load      = pop ? (shift || fill_last) : fill_tail;

    assign stage_valid_next[entry] = load || (!pop && stage_valid[entry]);

    always_ff @(posedge clk) begin
      if (load) begin
        stage_desc[entry]       <= in_desc;
        stage_slot[entry]       <= in_slot;
        stage_onehot[entry]     <= in_onehot;
        stage_after_loss[entry] <= in_after_loss;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= stage_valid_next;
  end

  assign head0_valid       = stage_valid[0];
  assign head0_desc        = stage_desc[0];
  assign head0_slot        = stage_slot[0];
  assign head0_unit_onehot = stage_onehot[0];
  assign head0_after_loss  = stage_after_loss[0];
  assign head1_valid       = stage_valid[1];
  assign head1_desc        = stage_desc[1];
  assign head1_slot        = stage_slot[1];
  assign head1_unit_onehot = stage_onehot[1];

  // ---------------------------------------------------------------------------
  // Search pass
  // ---------------------------------------------------------------------------

  // A pass reads from the head to the newest entry at its start. A read whose
  // slot the head pops before the data is presented is discarded, so every
  // presented word is still queued.
  assign search_at_head = (search_ptr == head_ptr);
  assign search_done    = search_run && !search_more && !search_pending && !search_word_valid && !search_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_run        <= 1'b0;
      search_pending    <= 1'b0;
      search_word_valid <= 1'b0;
    end else if (search_start) begin
      search_run        <= 1'b1;
      search_pending    <= 1'b0;
      search_word_valid <= 1'b0;
    end else begin
      if (search_done)
        search_run <= 1'b0;
      search_pending    <= search_issue && !(pop && search_at_head);
      search_word_valid <= search_pending && !(pop && search_pending_slot == head_ptr[7:0]);
    end
  end

  // Pointers of a pass, qualified by search_run
  always_ff @(posedge clk) begin
    if (search_start) begin
      search_ptr <= pop ? head_ptr + 9'd1 : head_ptr;
      search_end <= write_ptr;
    end else if (search_run && (search_issue || (pop && search_at_head && search_more))) begin
      search_ptr <= search_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_issue)
      search_pending_slot <= search_ptr[7:0];
  end

  always_ff @(posedge clk) begin
    if (search_pending) begin
      search_desc       <= sram_rdata[62:0];
      search_after_loss <= sram_rdata[63];
      search_slot       <= search_pending_slot;
    end
  end

  assign search_valid = search_word_valid;

endmodule
