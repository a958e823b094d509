// -----------------------------------------------------------------------------
// egress_packer.sv : record builder and 4-byte slot packer
// -----------------------------------------------------------------------------

module egress_packer (
  input  logic          clk,
  input  logic          rst_n,

  // Emit commands
  input  logic          emit_valid,
  output logic          emit_ready,
  input  logic          emit_line,
  input  logic [8:0]    emit_addr,
  input  logic [10:0]   emit_length,
  input  logic [2:0]    emit_unit,
  input  logic [63:0]   emit_seq,
  input  logic [47:0]   timestamp,

  // Buffer reads
  output logic          read_a_valid,
  output logic [8:0]    read_a_addr,
  input  logic          read_a_data_valid,
  input  logic [127:0]  read_a_data,
  input  logic [1:0]    hold_a_busy,
  output logic          read_b_valid,
  output logic [8:0]    read_b_addr,
  input  logic          read_b_data_valid,
  input  logic [127:0]  read_b_data,
  input  logic [1:0]    hold_b_busy,

  // Oldest unread word per line
  input  logic [8:0]    write_pointer_a,
  input  logic [8:0]    write_pointer_b,
  output logic          unread_a_valid,
  output logic [8:0]    unread_a_addr,
  output logic          unread_b_valid,
  output logic [8:0]    unread_b_addr,

  // Record stream
  output logic [127:0]  egr_tdata,
  output logic          egr_tvalid,
  input  logic          egr_tready,

  output logic          busy
);

  localparam int DEPTH      = 8;
  localparam int FIFO_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  logic         cmd_line [DEPTH];
  logic [8:0]   cmd_addr [DEPTH];
  logic [10:0]  cmd_length [DEPTH];
  logic [2:0]   cmd_unit [DEPTH];
  logic [63:0]  cmd_seq [DEPTH];
  logic [47:0]  cmd_time [DEPTH];

  logic [3:0]   tail_ptr;
  logic [3:0]   head_ptr;
  logic [3:0]   fetch_ptr;
  logic [3:0]   head_count;
  logic [3:0]   fetch_count;
  logic [3:0]   occupancy;

  assign head_count  = tail_ptr - head_ptr;
  assign fetch_count = tail_ptr - fetch_ptr;
  assign occupancy   = (head_count > fetch_count) ? head_count : fetch_count;

  // Emit fields come late from the arbiter, so they go straight into flops and
  // the ready is prepared for both outcomes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr   <= 4'd0;
      emit_ready <= 1'b0;
    end else begin
      if (emit_valid)
        tail_ptr <= tail_ptr + 4'd1;
      emit_ready <= emit_valid ? (occupancy < 4'd7) : (occupancy < 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      cmd_line[tail_ptr[2:0]]   <= emit_line;
      cmd_addr[tail_ptr[2:0]]   <= emit_addr;
      cmd_length[tail_ptr[2:0]] <= emit_length;
      cmd_unit[tail_ptr[2:0]]   <= emit_unit;
      cmd_seq[tail_ptr[2:0]]    <= emit_seq;
      cmd_time[tail_ptr[2:0]]   <= timestamp;
    end
  end

  function automatic logic [6:0] payload_words(input logic [10:0] length);
    return length[10:4] + {6'd0, (length[3:0] != 4'd0)};
  endfunction

  function automatic logic [2:0] last_slots(input logic [3:0] remainder);
    logic [2:0] slots;
    if (remainder == 4'd0)
      slots = 3'd4;
    else
      slots = {1'b0, remainder[3:2]} + {2'd0, (remainder[1:0] != 2'd0)};
    return slots;
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer reader
  // ---------------------------------------------------------------------------

  logic         active;
  logic         active_line;
  logic [8:0]   active_addr;
  logic [6:0]   active_words;
  logic [2:0]   reserved;
  logic         hold_hit;
  logic         issue;
  logic         fetch;
  logic         fifo_push;
  logic         fifo_pop;
  logic [2:0]   fetch_slot;

  assign fetch_slot = fetch_ptr[2:0];
  assign hold_hit   = active_line ? hold_b_busy[active_addr[0]] : hold_a_busy[active_addr[0]];
  assign issue      = active && (reserved < 3'(FIFO_DEPTH)) && !hold_hit;
  assign fetch      = (fetch_count != 4'd0) && (!active || (issue && (active_words == 7'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      fetch_ptr <= 4'd0;
      reserved  <= 3'd0;
    end else begin
      if (fetch) begin
        active    <= 1'b1;
        fetch_ptr <= fetch_ptr + 4'd1;
      end else if (issue && (active_words == 7'd1)) begin
        active <= 1'b0;
      end
      reserved <= reserved + {2'd0, issue} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      active_line  <= cmd_line[fetch_slot];
      active_addr  <= cmd_addr[fetch_slot];
      active_words <= payload_words(cmd_length[fetch_slot]);
    end else if (issue) begin
      active_addr  <= active_addr + 9'd1;
      active_words <= active_words - 7'd1;
    end
  end

  assign read_a_valid = issue && !active_line;
  assign read_a_addr  = active_addr;
  assign read_b_valid = issue && active_line;
  assign read_b_addr  = active_addr;

  // Read data FIFO
  logic [127:0]  fifo_data [FIFO_DEPTH];
  logic [2:0]    fifo_wptr;
  logic [2:0]    fifo_rptr;
  logic          fifo_avail;
  logic [127:0]  fifo_head;

  assign fifo_push  = read_a_data_valid || read_b_data_valid;
  assign fifo_avail = (fifo_wptr != fifo_rptr);
  assign fifo_head  = fifo_data[fifo_rptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wptr <= 3'd0;
      fifo_rptr <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_wptr <= fifo_wptr + 3'd1;
      if (fifo_pop)
        fifo_rptr <= fifo_rptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo_data[fifo_wptr[1:0]] <= read_a_data_valid ? read_a_data : read_b_data;
  end

  // ---------------------------------------------------------------------------
  // Slot packer
  // ---------------------------------------------------------------------------

  logic [2:0]    head_slot;
  logic          head_avail;
  logic [127:0]  header;
  logic [11:0]   record_length;

  assign head_slot     = head_ptr[2:0];
  assign head_avail    = (head_count != 4'd0);
  assign record_length = {1'b0, cmd_length[head_slot]} + 12'd16;
  assign header        = {cmd_seq[head_slot], cmd_time[head_slot][31:0], cmd_time[head_slot][47:32], 1'b0, cmd_unit[head_slot], record_length};

  logic          in_record;
  logic [6:0]    record_words;
  logic [2:0]    record_last;
  logic [95:0]   carry;
  logic [1:0]    fill;
  logic          skid_valid;
  logic [127:0]  skid_data;

  // Stream order is carry, then item one, then item two
  logic          advance;
  logic          last_word;
  logic          take_payload;
  logic          take_header;
  logic          merge;
  logic          flush;
  logic [2:0]    first_slots;
  logic [127:0]  first_item;
  logic [3:0]    total_slots;
  logic          word_out;
  logic [31:0]   stream [7];
  logic [127:0]  out_word;
  logic [95:0]   carry_next;
  logic [1:0]    fill_next;

  assign advance      = !skid_valid;
  assign last_word    = (record_words == 7'd1);
  assign take_payload = advance && in_record && fifo_avail;
  assign first_slots  = in_record ? (last_word ? record_last : 3'd4) : (head_avail ? 3'd4 : 3'd0);
  assign first_item   = in_record ? fifo_head : header;
  assign merge        = take_payload && last_word && (({1'b0, fill} + record_last) < 3'd4) && head_avail;
  assign take_header  = (advance && !in_record && head_avail) || merge;
  assign flush        = advance && !in_record && !head_avail && (fill != 2'd0);
  assign total_slots  = {2'd0, fill} + {1'b0, first_slots} + (merge ? 4'd4 : 4'd0);
  assign word_out     = (take_payload && total_slots[2]) || (take_payload && total_slots[3]) || (advance && !in_record && head_avail) || flush;
  assign fifo_pop     = take_payload;

  always_comb begin
    for (int s = 0; s < 7; s++) begin
      logic [3:0] first_index;
      logic [3:0] second_index;
      first_index  = 4'(s) - {2'd0, fill};
      second_index = first_index - {1'b0, first_slots};
      if (s < 3 && 2'(s) < fill)
        stream[s] = carry[32*s +: 32];
      else if (first_index < {1'b0, first_slots})
        stream[s] = first_item[32*first_index[1:0] +: 32];
      else if (merge && second_index < 4'd4)
        stream[s] = header[32*second_index[1:0] +: 32];
      else
        stream[s] = 32'd0;
    end
  end

  assign out_word = {stream[3], stream[2], stream[1], stream[0]};

  always_comb begin
    if (word_out) begin
      carry_next = {stream[6], stream[5], stream[4]};
      fill_next  = flush ? 2'd0 : 2'(total_slots - 4'd4);
    end else begin
      carry_next = {stream[2], stream[1], stream[0]};
      fill_next  = 2'(total_slots);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr  <= 4'd0;
      in_record <= 1'b0;
      fill      <= 2'd0;
    end else begin
      if (take_header)
        head_ptr <= head_ptr + 4'd1;
      if (take_header)
        in_record <= 1'b1;
      else if (take_payload && last_word)
        in_record <= 1'b0;
      if (take_payload || take_header || flush)
        fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      record_words <= payload_words(cmd_length[head_slot]);
      record_last  <= last_slots(cmd_length[head_slot][3:0]);
    end else if (take_payload) begin
      record_words <= record_words - 7'd1;
    end
    if (take_payload || take_header)
      carry <= carry_next;
  end

  // ---------------------------------------------------------------------------
  // Output register with skid entry
  // ---------------------------------------------------------------------------

  logic  out_load;

  assign out_load = !egr_tvalid || egr_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      egr_tvalid <= skid_valid || word_out;
      skid_valid <= 1'b0;
    end else if (word_out) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (skid_valid || word_out))
      egr_tdata <= skid_valid ? skid_data : out_word;
    if (!out_load && word_out)
      skid_data <= out_word;
  end

  // ---------------------------------------------------------------------------
  // Oldest unread word per line
  // ---------------------------------------------------------------------------

  // Search emissions leave command order and buffer order apart, so every
  // unread command is ranked by its distance behind its line's write pointer.
  localparam int CANDIDATES = DEPTH + 1;

  logic        rank_valid_a [CANDIDATES];
  logic        rank_valid_b [CANDIDATES];
  logic [9:0]  rank_distance [CANDIDATES];
  logic [8:0]  rank_addr [CANDIDATES];

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_rank
    logic        line;
    logic [8:0]  addr;
    logic        unread;
    logic [8:0]  offset;

    if (c < DEPTH) begin : g_queue
      logic [2:0]  depth;

      assign depth  = 3'(c) - fetch_slot;
      assign unread = ({1'b0, depth} < fetch_count);
      assign line   = cmd_line[c];
      assign addr   = cmd_addr[c];
    end else begin : g_active
      assign unread = active;
      assign line   = active_line;
      assign addr   = active_addr;
    end

    assign offset = (line ? write_pointer_b : write_pointer_a) - addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rank_valid_a[c] <= 1'b0;
        rank_valid_b[c] <= 1'b0;
      end else begin
        rank_valid_a[c] <= unread && !line;
        rank_valid_b[c] <= unread && line;
      end
    end

    always_ff @(posedge clk) begin
      rank_distance[c] <= (offset == 9'd0) ? 10'd512 : {1'b0, offset};
      rank_addr[c]     <= addr;
    end
  end

  // Two comparison levels per stage
  function automatic logic [19:0] older(input logic [19:0] x, input logic [19:0] y);
    logic [19:0] result;
    if (!y[19])
      result = x;
    else if (!x[19])
      result = y;
    else if (y[18:9] > x[18:9])
      result = y;
    else
      result = x;
    return result;
  endfunction

  logic [19:0]  rank_a [CANDIDATES];
  logic [19:0]  rank_b [CANDIDATES];
  logic [19:0]  group_a [3];
  logic [19:0]  group_b [3];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      rank_a[c] = {rank_valid_a[c], rank_distance[c], rank_addr[c]};
      rank_b[c] = {rank_valid_b[c], rank_distance[c], rank_addr[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (!rst_n) begin
        group_a[g] <= 20'd0;
        group_b[g] <= 20'd0;
      end else begin
        group_a[g] <= older(older(rank_a[3*g], rank_a[3*g+1]), rank_a[3*g+2]);
        group_b[g] <= older(older(rank_b[3*g], rank_b[3*g+1]), rank_b[3*g+2]);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]  oldest_a;
  logic [19:0]  oldest_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign oldest_a = older(older(group_a[0], group_a[1]), group_a[2]);
  assign oldest_b = older(older(group_b[0], group_b[1]), group_b[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_a_valid <= 1'b0;
      unread_b_valid <= 1'b0;
    end else begin
      unread_a_valid <= oldest_a[19];
      unread_b_valid <= oldest_b[19];
    end
  end

  always_ff @(posedge clk) begin
    unread_a_addr <= oldest_a[8:0];
    unread_b_addr <= oldest_b[8:0];
  end

  assign busy = head_avail || (fetch_count != 4'd0) || active || (reserved != 3'd0) || in_record || (fill != 2'd0) || egr_tvalid || skid_valid;

endmodule
