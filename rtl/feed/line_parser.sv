// -----------------------------------------------------------------------------
// line_parser.sv : packet splitter and payload realigner for one line
// -----------------------------------------------------------------------------

module line_parser #(
  parameter int NUM_UNITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Line input
  input  logic [63:0]             line_tdata,
  input  logic [7:0]              line_tkeep,
  input  logic                    line_tvalid,
  input  logic                    line_tlast,

  // Configuration
  input  logic [NUM_UNITS-1:0]    unit_enable,
  input  logic [NUM_UNITS*80-1:0] session,

  // Buffer space
  input  logic [9:0]              space_limit,
  output logic [9:0]              write_pointer,

  // Buffer writes, one port per bank
  output logic                    write_even_valid,
  output logic [7:0]              write_even_row,
  output logic [127:0]            write_even_data,
  output logic                    write_odd_valid,
  output logic [7:0]              write_odd_row,
  output logic [127:0]            write_odd_data,

  // Descriptor queue
  output logic                    push_valid,
  output logic [62:0]             push_desc,
  input  logic                    push_ready,

  // Counter events
  output logic                    count_packet,
  output logic                    count_message,
  output logic                    count_malformed,
  output logic                    count_unknown,
  output logic                    count_overflow,

  // Message lost for space
  output logic                    lost_valid,
  output logic [2:0]              lost_unit,
  output logic [39:0]             lost_seq,

  output logic                    busy
);

  localparam logic [11:0] FIRST_LENGTH_POS = 12'd20;
  localparam logic [7:0]  TOO_LONG_BEAT    = 8'd184;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         in_valid;
  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic         in_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= line_tvalid;
  end

  always_ff @(posedge clk) begin
    if (line_tvalid) begin
      in_data <= line_tdata;
      in_keep <= line_tkeep;
      in_last <= line_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: packet and block tracking
  // ---------------------------------------------------------------------------

  logic [7:0]            beat_index;
  logic                  in_block;
  logic [11:0]           length_pos;
  logic [11:0]           block_end;
  logic [10:0]           block_rel;
  logic                  hi_pending;
  logic [7:0]            hi_byte;
  logic [15:0]           blocks_left;
  logic                  drop;
  logic                  fault;
  logic [NUM_UNITS-1:0]  match_low;
  logic                  unit_known;
  logic [2:0]            unit;
  logic [23:0]           seq_upper;
  logic [39:0]           block_seq;
  logic [10:0]           block_len;
  logic [6:0]            block_words;

  // Byte view of the beat
  logic [7:0]  beat_byte [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_byte[i] = in_data[8*i +: 8];
    end
  end

  // Keep rule and last byte
  logic        keep_ok;
  logic [2:0]  last_offset;

  always_comb begin
    last_offset = 3'd7;
    keep_ok     = 1'b1;
    if (in_last) begin
      case (in_keep)
        8'h01:   last_offset = 3'd0;
        8'h03:   last_offset = 3'd1;
        8'h07:   last_offset = 3'd2;
        8'h0F:   last_offset = 3'd3;
        8'h1F:   last_offset = 3'd4;
        8'h3F:   last_offset = 3'd5;
        8'h7F:   last_offset = 3'd6;
        8'hFF:   last_offset = 3'd7;
        default: keep_ok = 1'b0;
      endcase
    end else begin
      keep_ok = (in_keep == 8'hFF);
    end
  end

  logic  beat_fault;
  logic  at_beat0;
  logic  at_beat1;
  logic  at_beat2;

  assign at_beat0   = (beat_index == 8'd0);
  assign at_beat1   = (beat_index == 8'd1);
  assign at_beat2   = (beat_index == 8'd2);
  assign beat_fault = !keep_ok || (beat_index >= TOO_LONG_BEAT);

  // Session match, lowest enabled unit wins
  logic [NUM_UNITS-1:0]  match_high;
  logic [NUM_UNITS-1:0]  match_now;
  logic [NUM_UNITS-1:0]  match_low_now;
  logic                  known_now;
  logic [2:0]            unit_now;

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      match_low_now[u] = unit_enable[u] && (in_data == session[80*u +: 64]);
      match_high[u]    = (in_data[15:0] == session[80*u+64 +: 16]);
    end
  end

  assign match_now = match_low & match_high;
  assign known_now = |match_now;

  always_comb begin
    unit_now = 3'd0;
    for (int u = NUM_UNITS - 1; u >= 0; u--) begin
      if (match_now[u])
        unit_now = 3'(u);
    end
  end

  // Header fields of beat 2
  logic [39:0]  first_seq;
  logic [39:0]  block_seq_plus;
  logic [15:0]  count_now;
  logic [15:0]  blocks_avail;

  assign first_seq      = {seq_upper, beat_byte[0], beat_byte[1]};
  assign block_seq_plus = block_seq + 40'd1;
  assign count_now      = {beat_byte[2], beat_byte[3]};
  assign blocks_avail   = at_beat2 ? count_now : blocks_left;

  // Current block tail
  logic        ends_here;
  logic        tail_final;
  logic [2:0]  tail_end;
  logic [4:0]  tail_fill;

  assign ends_here  = in_block && (block_end[11:3] == {1'b0, beat_index});
  assign tail_final = ends_here && (!in_last || (block_end[2:0] <= last_offset));
  assign tail_end   = ends_here ? block_end[2:0] : 3'd7;
  assign tail_fill  = {1'b0, block_rel[3:0]} + {2'b0, tail_end} + 5'd1;

  // Length field
  logic        len_here;
  logic [2:0]  len_offset;
  logic [2:0]  len_offset_next;
  logic        hi_present;
  logic        lo_present;
  logic        straddle;
  logic        len_complete;
  logic [15:0] len_value;
  logic [7:0]  len_hi;
  logic [7:0]  len_lo;

  assign len_offset      = length_pos[2:0];
  assign len_offset_next = length_pos[2:0] + 3'd1;
  assign len_here        = !hi_pending && (length_pos[11:3] == {1'b0, beat_index});
  assign hi_present      = !in_last || (len_offset <= last_offset);
  assign lo_present      = !in_last || (len_offset_next <= last_offset);
  assign straddle        = len_here && (len_offset == 3'd7) && hi_present;
  assign len_complete    = hi_pending || (len_here && (len_offset != 3'd7) && hi_present && lo_present);
  assign len_hi          = hi_pending ? hi_byte : beat_byte[len_offset];
  assign len_lo          = hi_pending ? beat_byte[0] : beat_byte[len_offset_next];
  assign len_value       = {len_hi, len_lo};

  // New block
  logic        len_short;
  logic        count_spent;
  logic        count_last;
  logic        block_try;
  logic        block_start;
  logic        length_fault;
  logic [11:0] new_end;
  logic [11:0] new_pos;
  logic [3:0]  head_start;
  logic        head_valid;

  assign len_short    = (len_value < 16'd14);
  assign count_spent  = (blocks_avail == 16'd0);
  assign count_last   = (blocks_avail == 16'd1);
  assign block_try    = len_complete && !beat_fault && !drop;
  assign length_fault = block_try && (len_short || count_spent);
  assign block_start  = block_try && !len_short && !count_spent;

  // Lengths that cannot fit a packet park the next field out of reach, so the
  // packet end or the length limit reports the fault.
  always_comb begin
    if (len_value[15:11] != 5'd0) begin
      new_end = 12'hFFF;
      new_pos = 12'hFFF;
    end else begin
      new_end = length_pos + 12'd1 + {1'b0, len_value[10:0]};
      new_pos = length_pos + 12'd2 + {1'b0, len_value[10:0]};
    end
  end

  assign head_start    = hi_pending ? 4'd1 : {1'b0, len_offset} + 4'd2;
  assign head_valid    = block_start && !head_start[3];

  // Packet end checks
  logic  tail_valid;
  logic  short_packet;
  logic  end_fault;
  logic  fault_now;
  logic  session_done;
  logic  unknown_now;
  logic  packet_end;

  assign tail_valid   = in_block && !beat_fault && !drop;
  assign short_packet = (beat_index < 8'd2) || (at_beat2 && (last_offset < 3'd3));
  assign packet_end   = in_valid && in_last;
  assign end_fault    = short_packet
                     || (tail_valid && !tail_final)
                     || block_start
                     || straddle
                     || (len_here && hi_present && !lo_present && (len_offset != 3'd7))
                     || (block_start ? !count_last : !count_spent);
  assign fault_now    = beat_fault || length_fault || (in_last && end_fault);
  assign session_done = !at_beat0 && !(at_beat1 && !in_keep[1]);
  assign unknown_now  = at_beat1 ? !known_now : !unit_known;

  // Tracker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 8'd0;
      in_block   <= 1'b0;
      length_pos <= FIRST_LENGTH_POS;
      hi_pending <= 1'b0;
      drop       <= 1'b0;
      fault      <= 1'b0;
      unit_known <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        beat_index <= 8'd0;
        in_block   <= 1'b0;
        length_pos <= FIRST_LENGTH_POS;
        hi_pending <= 1'b0;
        drop       <= 1'b0;
        fault      <= 1'b0;
        unit_known <= 1'b0;
      end else begin
        if (beat_index != 8'hFF)
          beat_index <= beat_index + 8'd1;
        if (fault_now || (at_beat1 && !known_now))
          drop <= 1'b1;
        if (fault_now)
          fault <= 1'b1;
        if (at_beat1)
          unit_known <= known_now;
        hi_pending <= straddle && !beat_fault && !drop;
        if (block_start) begin
          in_block   <= 1'b1;
          length_pos <= new_pos;
        end else if (ends_here || fault_now || drop) begin
          in_block <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (at_beat0)
        match_low <= match_low_now;
      if (at_beat1) begin
        unit      <= unit_now;
        seq_upper <= {beat_byte[5], beat_byte[6], beat_byte[7]};
      end
      if (straddle)
        hi_byte <= beat_byte[7];
      if (at_beat2 || block_start)
        blocks_left <= blocks_avail - {15'd0, block_start};
      if (block_start) begin
        block_end   <= new_end;
        block_rel   <= 11'd8 - {7'd0, head_start};
        block_seq   <= at_beat2 ? first_seq : block_seq_plus;
        block_len   <= len_value[10:0];
        block_words <= len_value[10:4] + {6'd0, (len_value[3:0] != 4'd0)};
      end else if (in_block) begin
        block_rel <= block_rel + 11'd8;
      end
    end
  end

  // Stage 1 outputs
  logic         s1_tail_valid;
  logic         s1_tail_final;
  logic [2:0]   s1_tail_end;
  logic [3:0]   s1_wpos;
  logic [6:0]   s1_index0;
  logic [6:0]   s1_index1;
  logic         s1_word0_valid;
  logic         s1_word1_valid;
  logic         s1_head_valid;
  logic [2:0]   s1_head_start;
  logic         s1_block_start;
  logic [63:0]  s1_data;
  logic [39:0]  s1_seq;
  logic [10:0]  s1_len;
  logic [6:0]   s1_words;
  logic [2:0]   s1_unit;
  logic         s1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid        <= 1'b0;
      s1_tail_valid   <= 1'b0;
      s1_tail_final   <= 1'b0;
      s1_word0_valid  <= 1'b0;
      s1_word1_valid  <= 1'b0;
      s1_head_valid   <= 1'b0;
      s1_block_start  <= 1'b0;
      count_packet    <= 1'b0;
      count_malformed <= 1'b0;
      count_unknown   <= 1'b0;
    end else begin
      s1_valid        <= in_valid;
      s1_tail_valid   <= in_valid && tail_valid;
      s1_tail_final   <= in_valid && tail_valid && tail_final;
      s1_word0_valid  <= in_valid && tail_valid && (tail_final || tail_fill[4]);
      s1_word1_valid  <= in_valid && tail_valid && tail_final && (tail_fill > 5'd16);
      s1_head_valid   <= in_valid && head_valid;
      s1_block_start  <= in_valid && block_start;
      count_unknown   <= packet_end && session_done && unknown_now;
      count_malformed <= packet_end && !(session_done && unknown_now) && (fault || fault_now);
      count_packet    <= packet_end && !(session_done && unknown_now) && !(fault || fault_now);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_data       <= in_data;
      s1_tail_end   <= tail_end;
      s1_wpos       <= block_rel[3:0];
      s1_index0     <= block_rel[10:4];
      s1_index1     <= block_rel[10:4] + 7'd1;
      s1_head_start <= head_start[2:0];
      s1_seq        <= block_seq;
      s1_len        <= block_len;
      s1_words      <= block_words;
      s1_unit       <= unit;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: realignment and space check
  // ---------------------------------------------------------------------------

  logic [127:0]  word_acc;
  logic          block_fail;
  logic [9:0]    write_ptr;
  logic [9:0]    write_ptr_after;

  // Beat rotated to the word position of its first tail byte
  logic [7:0]    rot_byte [16];
  logic [15:0]   tail_mask;
  logic [15:0]   below_mask;
  logic [127:0]  word0_data;
  logic [127:0]  word1_data;
  logic [127:0]  acc_next;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] offset;
      offset           = 4'(lane) - s1_wpos;
      rot_byte[lane]   = offset[3] ? 8'd0 : s1_data[8*offset[2:0] +: 8];
      tail_mask[lane]  = !offset[3] && (offset[2:0] <= s1_tail_end);
      below_mask[lane] = (4'(lane) < s1_wpos);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (below_mask[lane])
        word0_data[8*lane +: 8] = word_acc[8*lane +: 8];
      else if (tail_mask[lane])
        word0_data[8*lane +: 8] = rot_byte[lane];
      else
        word0_data[8*lane +: 8] = 8'd0;
      if (below_mask[lane] && tail_mask[lane])
        word1_data[8*lane +: 8] = rot_byte[lane];
      else
        word1_data[8*lane +: 8] = 8'd0;
    end
  end

  // Head bytes of a new block start the word at lane 0
  logic [63:0]  head_bytes;

  assign head_bytes = s1_data >> {s1_head_start, 3'b000};

  always_comb begin
    acc_next = word_acc;
    if (s1_head_valid) begin
      acc_next[63:0] = head_bytes;
    end else if (s1_tail_valid) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (tail_mask[lane])
          acc_next[8*lane +: 8] = rot_byte[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_head_valid || s1_tail_valid)
      word_acc <= acc_next;
  end

  // The previous message commits in this same cycle when the queue takes it,
  // so both bases are prepared and push_ready picks one late.
  logic         commit;
  logic [9:0]   free_stay;
  logic [9:0]   free_moved;
  logic [9:0]   free_words;
  logic [9:0]   base;
  logic [8:0]   addr0;
  logic [7:0]   row0;
  logic [7:0]   row1;
  logic [9:0]   base_after;
  logic         fits0;
  logic         fits1;
  logic         fail_now;
  logic         write0;
  logic         write1;
  logic         final_ok;

  assign commit     = push_valid && push_ready;
  assign free_stay  = space_limit - write_ptr;
  assign free_moved = space_limit - write_ptr_after;
  assign free_words = commit ? free_moved : free_stay;
  assign base       = commit ? write_ptr_after : write_ptr;
  assign addr0      = base[8:0] + {2'd0, s1_index0};
  assign row0       = addr0[8:1];
  assign row1       = 8'((base[8:0] + {2'd0, s1_index1}) >> 1);
  assign base_after = base + {3'd0, s1_words};
  assign fits0      = ({3'd0, s1_index0} < free_words);
  assign fits1      = ({3'd0, s1_index1} < free_words);
  assign fail_now   = (s1_word0_valid && !fits0) || (s1_word1_valid && !fits1);
  assign write0     = s1_word0_valid && fits0 && !block_fail;
  assign write1     = s1_word1_valid && fits1 && !block_fail;
  assign final_ok   = s1_tail_final && !block_fail && !fail_now;

  // ---------------------------------------------------------------------------
  // Stage 3: buffer words and descriptor
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_fail       <= 1'b0;
      write_ptr        <= 10'd0;
      write_even_valid <= 1'b0;
      write_odd_valid  <= 1'b0;
      push_valid       <= 1'b0;
      count_message    <= 1'b0;
      lost_valid       <= 1'b0;
    end else begin
      if (s1_block_start)
        block_fail <= 1'b0;
      else if (fail_now)
        block_fail <= 1'b1;
      if (commit)
        write_ptr <= write_ptr_after;
      write_even_valid <= addr0[0] ? write1 : write0;
      write_odd_valid  <= addr0[0] ? write0 : write1;
      push_valid       <= final_ok;
      count_message    <= commit;
      lost_valid       <= (push_valid && !push_ready) || (s1_tail_final && !final_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && !push_ready) begin
      lost_unit <= push_desc[22:20];
      lost_seq  <= push_desc[62:23];
    end else if (s1_tail_final && !final_ok) begin
      lost_unit <= s1_unit;
      lost_seq  <= s1_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (write0 || write1) begin
      write_even_row  <= addr0[0] ? row1 : row0;
      write_even_data <= addr0[0] ? word1_data : word0_data;
      write_odd_row   <= addr0[0] ? row0 : row1;
      write_odd_data  <= addr0[0] ? word0_data : word1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (final_ok) begin
      push_desc       <= {s1_seq, s1_unit, s1_len, base[8:0]};
      write_ptr_after <= base_after;
    end
  end

  // The overflow count reads the loss flop. A twin flop with the same next
  // state would be merged by synthesis, and the rtl check would then have to
  // match it by behaviour.
  assign count_overflow = lost_valid;

  assign write_pointer = write_ptr;
  assign busy          = in_valid || s1_valid || write_even_valid || write_odd_valid || push_valid || lost_valid;

endmodule
