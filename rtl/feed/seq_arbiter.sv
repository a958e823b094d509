// -----------------------------------------------------------------------------
// seq_arbiter.sv : A/B sequence arbiter with gap detection
// -----------------------------------------------------------------------------

// The resolve loop runs from the registered head verdicts through select, pop
// and expected-sequence update back into the verdicts in one cycle. Each
// cycle, both head entries of each line are compared with E and E+1 of their
// unit from registers, and the loop only picks among these results, so the
// head that follows a pop is judged without a second cycle.
module seq_arbiter #(
  parameter int NUM_UNITS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration
  input  logic [NUM_UNITS-1:0]   unit_enable,
  input  logic [23:0]            gap_timeout,
  input  logic                   expected_load,
  input  logic [2:0]             expected_load_unit,
  input  logic [63:0]            expected_load_value,
  output logic [NUM_UNITS*64-1:0] expected,

  // Queue A
  input  logic                   queue_a_occupied,
  input  logic                   queue_a_head0_valid,
  input  logic [62:0]            queue_a_head0_desc,
  input  logic [7:0]             queue_a_head0_slot,
  input  logic [7:0]             queue_a_head0_unit_onehot,
  input  logic                   queue_a_head0_after_loss,
  input  logic                   queue_a_head1_valid,
  input  logic [62:0]            queue_a_head1_desc,
  input  logic [7:0]             queue_a_head1_slot,
  input  logic [7:0]             queue_a_head1_unit_onehot,
  output logic                   queue_a_pop,
  output logic                   queue_a_search_start,
  output logic                   queue_a_search_enable,
  input  logic                   queue_a_search_valid,
  input  logic [62:0]            queue_a_search_desc,
  input  logic                   queue_a_search_after_loss,
  input  logic [7:0]             queue_a_search_slot,
  input  logic                   queue_a_search_done,
  input  logic                   queue_a_push_valid,
  input  logic                   queue_a_push_ready,
  input  logic [62:0]            queue_a_push_desc,
  output logic                   queue_a_push_after_loss,

  // Queue B
  input  logic                   queue_b_occupied,
  input  logic                   queue_b_head0_valid,
  input  logic [62:0]            queue_b_head0_desc,
  input  logic [7:0]             queue_b_head0_slot,
  input  logic [7:0]             queue_b_head0_unit_onehot,
  input  logic                   queue_b_head0_after_loss,
  input  logic                   queue_b_head1_valid,
  input  logic [62:0]            queue_b_head1_desc,
  input  logic [7:0]             queue_b_head1_slot,
  input  logic [7:0]             queue_b_head1_unit_onehot,
  output logic                   queue_b_pop,
  output logic                   queue_b_search_start,
  output logic                   queue_b_search_enable,
  input  logic                   queue_b_search_valid,
  input  logic [62:0]            queue_b_search_desc,
  input  logic                   queue_b_search_after_loss,
  input  logic [7:0]             queue_b_search_slot,
  input  logic                   queue_b_search_done,
  input  logic                   queue_b_push_valid,
  input  logic                   queue_b_push_ready,
  input  logic [62:0]            queue_b_push_desc,
  output logic                   queue_b_push_after_loss,

  // Messages lost for space
  input  logic                   line_a_lost_valid,
  input  logic [2:0]             line_a_lost_unit,
  input  logic [39:0]            line_a_lost_seq,
  input  logic                   line_b_lost_valid,
  input  logic [2:0]             line_b_lost_unit,
  input  logic [39:0]            line_b_lost_seq,

  // Emit to egress
  output logic                   emit_valid,
  input  logic                   emit_ready,
  output logic                   emit_line,
  output logic [8:0]             emit_addr,
  output logic [10:0]            emit_length,
  output logic [2:0]             emit_unit,
  output logic [63:0]            emit_seq,

  // Drops
  output logic                   drop_valid,
  output logic [2:0]             drop_unit,

  // Buffer release
  output logic                   pass_a,
  output logic [6:0]             pass_words_a,
  output logic                   pass_b,
  output logic [6:0]             pass_words_b,

  // Gap events
  output logic                   gap_valid,
  input  logic                   gap_ready,
  output logic [2:0]             gap_unit,
  output logic [47:0]            gap_seq,
  output logic [10:0]            gap_count,
  output logic [31:0]            gap_skipped,
  output logic                   gap_declared,
  output logic [2:0]             gap_declared_unit,

  output logic                   arbiter_busy
);

  localparam int LINES   = 2;
  localparam int SOURCES = 4;

  // One-hot select over the eight unit numbers
  function automatic logic [63:0] pick_wide(input logic [7:0] onehot, input logic [7:0][63:0] values);
    logic [63:0] result;
    result = '0;
    for (int unit = 0; unit < 8; unit++) begin
      result = result | (values[unit] & {64{onehot[unit]}});
    end
    return result;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int unit = 0; unit < 8; unit++) begin
      result = result | (3'(unit) & {3{onehot[unit]}});
    end
    return result;
  endfunction

  function automatic logic [39:0] pick_narrow(input logic [7:0] onehot, input logic [7:0][39:0] values);
    logic [39:0] result;
    result = '0;
    for (int unit = 0; unit < 8; unit++) begin
      result = result | (values[unit] & {40{onehot[unit]}});
    end
    return result;
  endfunction

  // Unsigned 40-bit compare built as a tree of 8-bit compares, so that the
  // record update does not map to a ripple chain.
  function automatic logic below(input logic [39:0] left, input logic [39:0] right);
    logic  result;
    result = 1'b0;
    for (int group = 0; group < 5; group++) begin
      if (left[8*group +: 8] != right[8*group +: 8])
        result = (left[8*group +: 8] < right[8*group +: 8]);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Queue signals by line
  // ---------------------------------------------------------------------------

  logic         head0_valid [LINES];
  logic [62:0]  head0_desc [LINES];
  logic [7:0]   head0_slot [LINES];
  logic [7:0]   head0_onehot [LINES];
  logic         head0_after_loss [LINES];
  logic         head1_valid [LINES];
  logic [62:0]  head1_desc [LINES];
  logic [7:0]   head1_slot [LINES];
  logic [7:0]   head1_onehot [LINES];
  logic         word_valid [LINES];
  logic [62:0]  word_desc [LINES];
  logic         word_after_loss [LINES];
  logic [7:0]   word_slot [LINES];
  logic         word_done [LINES];
  logic         push_write [LINES];
  logic [62:0]  push_desc [LINES];

  assign head0_valid[0]      = queue_a_head0_valid;
  assign head0_desc[0]       = queue_a_head0_desc;
  assign head0_slot[0]       = queue_a_head0_slot;
  assign head0_onehot[0]     = queue_a_head0_unit_onehot;
  assign head0_after_loss[0] = queue_a_head0_after_loss;
  assign head1_valid[0]      = queue_a_head1_valid;
  assign head1_desc[0]       = queue_a_head1_desc;
  assign head1_slot[0]       = queue_a_head1_slot;
  assign head1_onehot[0]     = queue_a_head1_unit_onehot;
  assign word_valid[0]       = queue_a_search_valid;
  assign word_desc[0]        = queue_a_search_desc;
  assign word_after_loss[0]  = queue_a_search_after_loss;
  assign word_slot[0]        = queue_a_search_slot;
  assign word_done[0]        = queue_a_search_done;
  assign push_write[0]       = queue_a_push_valid && queue_a_push_ready;
  assign push_desc[0]        = queue_a_push_desc;

  assign head0_valid[1]      = queue_b_head0_valid;
  assign head0_desc[1]       = queue_b_head0_desc;
  assign head0_slot[1]       = queue_b_head0_slot;
  assign head0_onehot[1]     = queue_b_head0_unit_onehot;
  assign head0_after_loss[1] = queue_b_head0_after_loss;
  assign head1_valid[1]      = queue_b_head1_valid;
  assign head1_desc[1]       = queue_b_head1_desc;
  assign head1_slot[1]       = queue_b_head1_slot;
  assign head1_onehot[1]     = queue_b_head1_unit_onehot;
  assign word_valid[1]       = queue_b_search_valid;
  assign word_desc[1]        = queue_b_search_desc;
  assign word_after_loss[1]  = queue_b_search_after_loss;
  assign word_slot[1]        = queue_b_search_slot;
  assign word_done[1]        = queue_b_search_done;
  assign push_write[1]       = queue_b_push_valid && queue_b_push_ready;
  assign push_desc[1]        = queue_b_push_desc;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Expected sequences
  logic [63:0]        expected_seq [NUM_UNITS];
  logic [7:0][63:0]   expected_all;
  logic [7:0][39:0]   expected_low;
  logic [7:0]         enabled_all;

  // Head verdicts
  logic               verdict_valid [LINES];
  logic               verdict_match [LINES];
  logic               verdict_behind [LINES];
  logic               verdict_skip [LINES];

  // Consumed bitmaps, sixteen words of sixteen slots per line
  logic [15:0]        consumed_word [LINES][16];

  // Search hits waiting to be emitted
  logic               hit_valid [LINES];
  logic [7:0]         hit_slot [LINES];
  logic [7:0]         hit_onehot [LINES];
  logic [2:0]         hit_unit [LINES];
  logic [8:0]         hit_addr [LINES];
  logic [10:0]        hit_length [LINES];

  // Ahead candidates from the search, one cycle behind the compare
  logic               candidate_valid [LINES];
  logic [7:0]         candidate_onehot [LINES];
  logic [39:0]        candidate_distance [LINES];

  // Smallest ahead distance per unit since E last changed
  logic [NUM_UNITS-1:0] record_found;
  logic [39:0]          record_store [NUM_UNITS];
  logic [7:0][39:0]     record_distance;

  // Gap timers and search passes
  logic [23:0]          gap_timer [NUM_UNITS];
  logic [NUM_UNITS-1:0] armed;
  logic                 pass_run;
  logic                 pass_start;
  logic                 pass_end;
  logic                 pass_done [LINES];
  logic                 search_wanted;
  logic                 declare_valid;
  logic                 declare_second;
  logic                 refresh;
  logic [NUM_UNITS-1:0] declare_onehot;
  logic [2:0]           declare_index;
  logic                 declare_jump;
  logic [39:0]          jump_pick;

  for (genvar unit = 0; unit < 8; unit++) begin : g_pack
    if (unit < NUM_UNITS) begin : g_used
      assign expected_all[unit] = expected_seq[unit];
      assign expected_low[unit] = expected_seq[unit][39:0];
      assign enabled_all[unit]  = unit_enable[unit];
      assign record_distance[unit] = record_store[unit];
      assign expected[unit*64 +: 64] = expected_seq[unit];
    end else begin : g_unused
      assign expected_all[unit] = '0;
      assign expected_low[unit] = '0;
      assign enabled_all[unit]  = 1'b0;
      assign record_distance[unit] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Resolve loop
  // ---------------------------------------------------------------------------

  logic                 stall;
  logic                 head_enabled [LINES];
  logic                 drop_ok [LINES];
  logic                 emit_ok [LINES];
  logic                 take [LINES];
  logic                 resolve [LINES];
  logic                 head_emit [LINES];
  logic                 hit_enabled [LINES];
  logic                 hit_fire [LINES];
  logic                 heads_idle;
  logic [SOURCES-1:0]   source_fire;
  logic [7:0]           source_onehot [SOURCES];
  logic [NUM_UNITS-1:0] change;
  logic [7:0]           change_all;
  logic                 gap_apply;

  // A register load or a gap move of E takes the whole cycle, so no emit can
  // meet it and every verdict is recomputed afterwards.
  assign stall = expected_load || declare_valid || declare_second || refresh;

  for (genvar line = 0; line < LINES; line++) begin : g_select
    assign head_enabled[line] = |(head0_onehot[line] & enabled_all);
    assign drop_ok[line]      = verdict_valid[line] && (verdict_skip[line] || !head_enabled[line] || verdict_behind[line]);
    assign emit_ok[line]      = verdict_valid[line] && !verdict_skip[line] && head_enabled[line] && verdict_match[line];
    assign take[line]         = drop_ok[line] || (emit_ok[line] && emit_ready);
    assign hit_enabled[line]  = |(hit_onehot[line] & enabled_all);
  end

  // Line A first, then line B, then search hits in the same order
  assign resolve[0]   = !stall && take[0];
  assign resolve[1]   = !stall && !take[0] && take[1];
  assign heads_idle   = !stall && !take[0] && !take[1];
  assign hit_fire[0]  = heads_idle && emit_ready && hit_valid[0] && hit_enabled[0];
  assign hit_fire[1]  = heads_idle && emit_ready && hit_valid[1] && hit_enabled[1] && !(hit_valid[0] && hit_enabled[0]);
  assign head_emit[0] = resolve[0] && emit_ok[0];
  assign head_emit[1] = resolve[1] && emit_ok[1];

  assign source_fire      = {hit_fire[1], hit_fire[0], head_emit[1], head_emit[0]};
  assign source_onehot[0] = head0_onehot[0];
  assign source_onehot[1] = head0_onehot[1];
  assign source_onehot[2] = hit_onehot[0];
  assign source_onehot[3] = hit_onehot[1];

  assign queue_a_pop = resolve[0];
  assign queue_b_pop = resolve[1];

  // ---------------------------------------------------------------------------
  // Expected sequence update
  // ---------------------------------------------------------------------------

  logic [39:0]  gap_distance;
  logic [63:0]  gap_base;
  logic [63:0]  gap_expected;

  // The move is read out in the first stall cycle and added in the second.
  always_ff @(posedge clk) begin
    if (declare_valid) begin
      gap_distance <= declare_jump ? jump_pick : pick_narrow({{(8-NUM_UNITS){1'b0}}, declare_onehot}, record_distance);
      gap_base     <= pick_wide({{(8-NUM_UNITS){1'b0}}, declare_onehot}, expected_all);
    end
  end

  assign gap_expected = gap_base + {24'd0, gap_distance};

  // E + 1 is built from 16-bit segments whose carries come from registered
  // all-ones flags, so no carry ripples across the 64 bits. The flags are
  // rebuilt in the refresh cycle after a load or gap move.
  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_expected
    logic         load_here;
    logic         gap_here;
    logic         emit_here;
    logic [2:0]   segment_ones;
    logic [3:0]   carry;
    logic [63:0]  incremented;

    assign load_here    = expected_load && (expected_load_unit == 3'(unit));
    assign gap_here     = gap_apply && declare_onehot[unit];
    assign emit_here    = (source_fire[0] && source_onehot[0][unit]) || (source_fire[1] && source_onehot[1][unit]) || (source_fire[2] && source_onehot[2][unit]) || (source_fire[3] && source_onehot[3][unit]);
    assign change[unit] = load_here || gap_here || emit_here;

    assign carry[0]           = 1'b1;
    assign carry[1]           = segment_ones[0];
    assign carry[2]           = segment_ones[0] && segment_ones[1];
    assign carry[3]           = segment_ones[0] && segment_ones[1] && segment_ones[2];
    assign incremented[15:0]  = expected_seq[unit][15:0] + {15'd0, carry[0]};
    assign incremented[31:16] = expected_seq[unit][31:16] + {15'd0, carry[1]};
    assign incremented[47:32] = expected_seq[unit][47:32] + {15'd0, carry[2]};
    assign incremented[63:48] = expected_seq[unit][63:48] + {15'd0, carry[3]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        expected_seq[unit] <= '0;
      else if (load_here)
        expected_seq[unit] <= expected_load_value;
      else if (gap_here)
        expected_seq[unit] <= gap_expected;
      else if (emit_here)
        expected_seq[unit] <= incremented;
    end

    for (genvar segment = 0; segment < 3; segment++) begin : g_segment
      always_ff @(posedge clk) begin
        if (!rst_n)
          segment_ones[segment] <= 1'b0;
        else if (refresh)
          segment_ones[segment] <= (expected_seq[unit][16*segment +: 16] == 16'hFFFF);
        else if (emit_here && carry[segment])
          segment_ones[segment] <= (expected_seq[unit][16*segment +: 16] == 16'hFFFE);
      end
    end
  end

  assign change_all = {{(8-NUM_UNITS){1'b0}}, change};

  // ---------------------------------------------------------------------------
  // Verdicts of the next head
  // ---------------------------------------------------------------------------

  for (genvar line = 0; line < LINES; line++) begin : g_verdict
    logic         entry_valid [2];
    logic [62:0]  entry_desc [2];
    logic [7:0]   entry_slot [2];
    logic [7:0]   entry_onehot [2];
    logic         next_match [2];
    logic         next_behind [2];
    logic         next_skip [2];

    assign entry_valid[0]  = head0_valid[line];
    assign entry_desc[0]   = head0_desc[line];
    assign entry_slot[0]   = head0_slot[line];
    assign entry_onehot[0] = head0_onehot[line];
    assign entry_valid[1]  = head1_valid[line];
    assign entry_desc[1]   = head1_desc[line];
    assign entry_slot[1]   = head1_slot[line];
    assign entry_onehot[1] = head1_onehot[line];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic [39:0]         seq;
      logic [39:0]         base;
      logic [39:0]         inverse;
      logic                equal;
      logic                low_equal;
      logic                low_below;
      logic                one_ahead;
      logic                behind;
      logic                behind_after;
      logic [SOURCES-1:0]  same_unit;
      logic                emitted;
      logic                consumed;
      logic                consumed_now;

      // seq - base == 1 holds exactly when seq + ~base == 0, which is tested
      // bit by bit without a carry chain. The sign of seq - base comes from a
      // 39-bit compare.
      assign seq          = entry_desc[entry][62:23];
      assign base         = pick_narrow(entry_onehot[entry], expected_low);
      assign inverse      = ~base;
      assign equal        = (seq == base);
      assign low_equal    = (seq[38:0] == base[38:0]);
      assign low_below    = (seq[38:0] < base[38:0]);
      assign one_ahead    = ((seq ^ inverse) == {seq[38:0] | inverse[38:0], 1'b0});
      assign behind       = seq[39] ^ base[39] ^ low_below;
      assign behind_after = equal || (behind && !low_equal);

      for (genvar source = 0; source < SOURCES; source++) begin : g_same
        assign same_unit[source] = |(entry_onehot[entry] & source_onehot[source]);
      end

      // E of this entry's unit moves by one when a message of that unit is
      // emitted in this cycle.
      assign emitted      = |(source_fire & same_unit);
      assign consumed     = consumed_word[line][entry_slot[entry][7:4]][entry_slot[entry][3:0]];
      assign consumed_now = hit_fire[line] && (hit_slot[line] == entry_slot[entry]);

      assign next_match[entry]  = emitted ? one_ahead : equal;
      assign next_behind[entry] = emitted ? behind_after : behind;
      assign next_skip[entry]   = consumed || consumed_now;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        verdict_valid[line] <= 1'b0;
      else
        verdict_valid[line] <= !stall && (resolve[line] ? entry_valid[1] : entry_valid[0]);
    end

    always_ff @(posedge clk) begin
      verdict_match[line]  <= resolve[line] ? next_match[1] : next_match[0];
      verdict_behind[line] <= resolve[line] ? next_behind[1] : next_behind[0];
      verdict_skip[line]   <= resolve[line] ? next_skip[1] : next_skip[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Consumed bitmaps
  // ---------------------------------------------------------------------------

  for (genvar line = 0; line < LINES; line++) begin : g_consumed
    for (genvar word = 0; word < 16; word++) begin : g_word
      logic         set_here;
      logic         clear_here;
      logic [15:0]  set_mask;
      logic [15:0]  clear_mask;

      assign set_here   = hit_fire[line] && (hit_slot[line][7:4] == 4'(word));
      assign clear_here = resolve[line] && (head0_slot[line][7:4] == 4'(word));
      assign set_mask   = set_here ? (16'd1 << hit_slot[line][3:0]) : '0;
      assign clear_mask = clear_here ? (16'd1 << head0_slot[line][3:0]) : '0;

      always_ff @(posedge clk) begin
        if (!rst_n)
          consumed_word[line][word] <= '0;
        else if (set_here || clear_here)
          consumed_word[line][word] <= (consumed_word[line][word] | set_mask) & ~clear_mask;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Emit, drop and buffer release
  // ---------------------------------------------------------------------------

  logic [8:0]   source_addr [SOURCES];
  logic [10:0]  source_length [SOURCES];
  logic [2:0]   source_unit [SOURCES];
  logic [7:0]   emit_onehot;

  for (genvar line = 0; line < LINES; line++) begin : g_source
    assign source_addr[line]       = head0_desc[line][8:0];
    assign source_length[line]     = head0_desc[line][19:9];
    assign source_unit[line]       = head0_desc[line][22:20];
    assign source_addr[line+2]     = hit_addr[line];
    assign source_length[line+2]   = hit_length[line];
    assign source_unit[line+2]     = hit_unit[line];
  end

  always_comb begin
    emit_onehot = '0;
    emit_addr   = '0;
    emit_length = '0;
    emit_unit   = '0;
    for (int source = 0; source < SOURCES; source++) begin
      emit_onehot = emit_onehot | (source_onehot[source] & {8{source_fire[source]}});
      emit_addr   = emit_addr | (source_addr[source] & {9{source_fire[source]}});
      emit_length = emit_length | (source_length[source] & {11{source_fire[source]}});
      emit_unit   = emit_unit | (source_unit[source] & {3{source_fire[source]}});
    end
  end

  // E of the fired unit, read before this cycle's increment
  assign emit_seq = pick_wide(emit_onehot, expected_all);

  assign emit_valid = |source_fire;
  assign emit_line  = source_fire[1] || source_fire[3];

  assign drop_valid = (resolve[0] && !verdict_skip[0] && !emit_ok[0]) || (resolve[1] && !verdict_skip[1] && !emit_ok[1]);
  assign drop_unit  = resolve[1] ? source_unit[1] : source_unit[0];

  assign pass_a       = resolve[0];
  assign pass_b       = resolve[1];
  assign pass_words_a = head0_desc[0][19:13] + {6'd0, (head0_desc[0][12:9] != 4'd0)};
  assign pass_words_b = head0_desc[1][19:13] + {6'd0, (head0_desc[1][12:9] != 4'd0)};

  // ---------------------------------------------------------------------------
  // Search compare
  // ---------------------------------------------------------------------------

  // A word first picks E of its unit into a register and is compared in the
  // next cycle. A change of that E in either cycle makes the word stale.
  logic         word_stage_valid [LINES];
  logic         word_stage_done [LINES];
  logic [39:0]  word_stage_seq [LINES];
  logic         word_stage_after_loss [LINES];
  logic [39:0]  word_stage_base [LINES];
  logic [7:0]   word_stage_onehot [LINES];
  logic [2:0]   word_stage_unit [LINES];
  logic [7:0]   word_stage_slot [LINES];
  logic [8:0]   word_stage_addr [LINES];
  logic [10:0]  word_stage_length [LINES];
  logic         hit_load [LINES];
  logic         hit_missed [LINES];
  logic         candidate_load [LINES];

  for (genvar line = 0; line < LINES; line++) begin : g_search
    logic [7:0]   onehot;
    logic         consumed;
    logic         fresh;
    logic [39:0]  distance;
    logic         equal;
    logic         ahead;
    logic         usable;
    logic         hit_keep;

    // Word stage
    assign onehot   = 8'd1 << word_desc[line][22:20];
    assign consumed = consumed_word[line][word_slot[line][7:4]][word_slot[line][3:0]] || (hit_fire[line] && (hit_slot[line] == word_slot[line]));
    assign fresh    = word_valid[line] && !consumed && !(|(onehot & change_all));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_stage_valid[line] <= 1'b0;
        word_stage_done[line]  <= 1'b0;
      end else begin
        word_stage_valid[line] <= fresh;
        word_stage_done[line]  <= word_done[line];
      end
    end

    always_ff @(posedge clk) begin
      if (word_valid[line]) begin
        word_stage_seq[line]    <= word_desc[line][62:23];
        word_stage_after_loss[line] <= word_after_loss[line];
        word_stage_base[line]   <= pick_narrow(onehot, expected_low);
        word_stage_onehot[line] <= onehot;
        word_stage_unit[line]   <= word_desc[line][22:20];
        word_stage_slot[line]   <= word_slot[line];
        word_stage_addr[line]   <= word_desc[line][8:0];
        word_stage_length[line] <= word_desc[line][19:9];
      end
    end

    // Compare stage
    assign distance = word_stage_seq[line] - word_stage_base[line];
    assign equal    = (word_stage_seq[line] == word_stage_base[line]);
    assign ahead    = !distance[39] && !equal;
    assign usable   = word_stage_valid[line] && |(word_stage_onehot[line] & enabled_all) && !(|(word_stage_onehot[line] & change_all));

    assign hit_load[line]       = usable && equal && !hit_valid[line];
    assign hit_missed[line]     = usable && equal && hit_valid[line];
    assign candidate_load[line] = usable && ahead;

    // A hit lapses when E of its unit changes or the head passes its slot.
    assign hit_keep = hit_enabled[line] && !(|(hit_onehot[line] & change_all)) && !(resolve[line] && (head0_slot[line] == hit_slot[line]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_valid[line]       <= 1'b0;
        candidate_valid[line] <= 1'b0;
      end else begin
        hit_valid[line]       <= hit_load[line] || (hit_valid[line] && hit_keep);
        candidate_valid[line] <= candidate_load[line];
      end
    end

    always_ff @(posedge clk) begin
      if (!hit_valid[line]) begin
        hit_slot[line]   <= word_stage_slot[line];
        hit_onehot[line] <= word_stage_onehot[line];
        hit_unit[line]   <= word_stage_unit[line];
        hit_addr[line]   <= word_stage_addr[line];
        hit_length[line] <= word_stage_length[line];
      end
    end

    always_ff @(posedge clk) begin
      if (word_stage_valid[line]) begin
        candidate_onehot[line]   <= word_stage_onehot[line];
        candidate_distance[line] <= distance;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Written descriptor compare
  // ---------------------------------------------------------------------------

  // A pass ends at the newest entry of its start, so a descriptor written
  // later is compared here instead. As in the search, E of the unit is picked
  // in the write cycle and compared in the next. A match disarms the unit,
  // and so does a stale pick, while an ahead entry of an armed unit is
  // offered to the record.
  logic         write_valid [LINES];
  logic         write_fresh [LINES];
  logic [39:0]  write_seq [LINES];
  logic [39:0]  write_base [LINES];
  logic [7:0]   write_onehot [LINES];
  logic         write_ahead [LINES];
  logic         write_match [LINES];
  logic         write_candidate_valid [LINES];
  logic [7:0]   write_candidate_onehot [LINES];
  logic [39:0]  write_candidate_distance [LINES];
  logic [7:0]   armed_all;

  assign armed_all = {{(8-NUM_UNITS){1'b0}}, armed};

  for (genvar line = 0; line < LINES; line++) begin : g_write
    logic [7:0]   onehot;
    logic [39:0]  distance;
    logic         equal;
    logic         ahead;
    logic         usable;

    // Write stage
    assign onehot = 8'd1 << push_desc[line][22:20];

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_valid[line] <= 1'b0;
      else
        write_valid[line] <= push_write[line];
    end

    always_ff @(posedge clk) begin
      if (push_write[line]) begin
        write_fresh[line]  <= !(|(onehot & change_all));
        write_seq[line]    <= push_desc[line][62:23];
        write_base[line]   <= pick_narrow(onehot, expected_low);
        write_onehot[line] <= onehot;
      end
    end

    // Compare stage
    assign distance = write_seq[line] - write_base[line];
    assign equal    = (write_seq[line] == write_base[line]);
    assign ahead    = !distance[39] && !equal;
    assign usable   = write_valid[line] && write_fresh[line] && |(write_onehot[line] & enabled_all & armed_all) && !(|(write_onehot[line] & change_all));

    assign write_match[line] = write_valid[line] && (equal || !write_fresh[line]);
    assign write_ahead[line] = write_valid[line] && write_fresh[line] && |(write_onehot[line] & enabled_all) && !(|(write_onehot[line] & change_all)) && ahead;

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_candidate_valid[line] <= 1'b0;
      else
        write_candidate_valid[line] <= usable && ahead;
    end

    always_ff @(posedge clk) begin
      if (write_valid[line]) begin
        write_candidate_onehot[line]   <= write_onehot[line];
        write_candidate_distance[line] <= distance;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Smallest ahead distance
  // ---------------------------------------------------------------------------

  // Offers 0 and 1 are search candidates of lines A and B, 2 and 3 written
  // descriptors. The lower index wins a tie.
  localparam int OFFERS = 4;

  logic         offer_valid [OFFERS];
  logic [7:0]   offer_onehot [OFFERS];
  logic [39:0]  offer_distance [OFFERS];
  logic         offer_less [OFFERS];
  logic         offer_beats [OFFERS][OFFERS];

  logic [NUM_UNITS-1:0] record_lowered;

  assign offer_valid[0]    = candidate_valid[0];
  assign offer_onehot[0]   = candidate_onehot[0];
  assign offer_distance[0] = candidate_distance[0];
  assign offer_valid[1]    = candidate_valid[1];
  assign offer_onehot[1]   = candidate_onehot[1];
  assign offer_distance[1] = candidate_distance[1];
  assign offer_valid[2]    = write_candidate_valid[0];
  assign offer_onehot[2]   = write_candidate_onehot[0];
  assign offer_distance[2] = write_candidate_distance[0];
  assign offer_valid[3]    = write_candidate_valid[1];
  assign offer_onehot[3]   = write_candidate_onehot[1];
  assign offer_distance[3] = write_candidate_distance[1];

  for (genvar offer = 0; offer < OFFERS; offer++) begin : g_offer
    logic [39:0]  stored;
    logic         found;

    assign stored = pick_narrow(offer_onehot[offer], record_distance);
    assign found  = |(offer_onehot[offer] & {{(8-NUM_UNITS){1'b0}}, record_found});

    assign offer_less[offer] = !found || below(offer_distance[offer], stored);

    for (genvar other = 0; other < OFFERS; other++) begin : g_other
      if (other == offer) begin : g_self
        assign offer_beats[offer][other] = 1'b1;
      end else if (other > offer) begin : g_later
        assign offer_beats[offer][other] = !below(offer_distance[other], offer_distance[offer]);
      end else begin : g_earlier
        assign offer_beats[offer][other] = below(offer_distance[offer], offer_distance[other]);
      end
    end
  end

  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_record
    logic [OFFERS-1:0]  offered;
    logic [OFFERS-1:0]  accept;
    logic [39:0]        winner;
    logic               clear;

    for (genvar offer = 0; offer < OFFERS; offer++) begin : g_offered
      assign offered[offer] = offer_valid[offer] && offer_onehot[offer][unit];
    end

    always_comb begin
      for (int offer = 0; offer < OFFERS; offer++) begin
        accept[offer] = offered[offer] && offer_less[offer];
        for (int other = 0; other < OFFERS; other++) begin
          accept[offer] = accept[offer] && (!offered[other] || offer_beats[offer][other]);
        end
      end
    end

    assign clear = change[unit] || !unit_enable[unit];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_found[unit]   <= 1'b0;
        record_lowered[unit] <= 1'b0;
      end else begin
        if (clear)
          record_found[unit] <= 1'b0;
        else if (|accept)
          record_found[unit] <= 1'b1;
        record_lowered[unit] <= !clear && (|accept);
      end
    end

    // At most one offer is accepted per unit
    always_comb begin
      winner = '0;
      for (int offer = 0; offer < OFFERS; offer++) begin
        winner = winner | (offer_distance[offer] & {40{accept[offer]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!clear && (|accept))
        record_store[unit] <= winner;
    end
  end

  // ---------------------------------------------------------------------------
  // Spans lost for space
  // ---------------------------------------------------------------------------

  // A line's losses of a unit between two of its stored messages form a
  // span, from one past the earlier stored message to one below the later,
  // and every sequence in it counts as lost on that line, since the line
  // carries the unit in order and can deliver none of them. The open span
  // is held in registers, and the stored message that closes a span is
  // marked in the queue. On a line, E lies in a closed span exactly when the
  // line's oldest queued message of the unit ahead of E is marked, and the
  // line has passed E when it holds such a message. That message is the
  // line's head, or else the first one that a search pass finds, since the
  // pass reads from the head and a line carries each unit in order. So
  // other units' messages at a head or between do not hide a span. An E
  // lost on one line and lost or passed on the other moves to the lower of
  // the two lines' ends without the timer. The membership test and the lower
  // end take two registered stages, each kept only while E of the unit does
  // not change.
  logic [NUM_UNITS-1:0] span_clear;
  logic [NUM_UNITS-1:0] lost_both;
  logic [7:0][39:0]     jump_next_all;
  logic                 lost_valid [LINES];
  logic [2:0]           lost_unit [LINES];
  logic [39:0]          lost_seq [LINES];
  logic [39:0]          lost_next [LINES];
  logic [2:0]           push_unit [LINES];
  logic [39:0]          push_seq [LINES];
  logic [39:0]          push_next [LINES];
  logic [NUM_UNITS-1:0] push_mark [LINES];
  logic                 write_after_loss [LINES];
  logic                 occupied [LINES];

  assign lost_valid[0] = line_a_lost_valid;
  assign lost_unit[0]  = line_a_lost_unit;
  assign lost_seq[0]   = line_a_lost_seq;
  assign lost_valid[1] = line_b_lost_valid;
  assign lost_unit[1]  = line_b_lost_unit;
  assign lost_seq[1]   = line_b_lost_seq;
  assign occupied[0]   = queue_a_occupied;
  assign occupied[1]   = queue_b_occupied;

  for (genvar unit = 0; unit < 8; unit++) begin : g_jump_pack
    if (unit >= NUM_UNITS) begin : g_unused
      assign jump_next_all[unit] = '0;
    end
  end

  // One past each line's lost and stored sequence, shared by the units
  for (genvar line = 0; line < LINES; line++) begin : g_line_next
    assign lost_next[line] = lost_seq[line] + 40'd1;
    assign push_unit[line] = push_desc[line][22:20];
    assign push_seq[line]  = push_desc[line][62:23];
    assign push_next[line] = push_seq[line] + 40'd1;
  end

  assign queue_a_push_after_loss = |push_mark[0];
  assign queue_b_push_after_loss = |push_mark[1];

  // The mark of a written descriptor, for its compare stage
  for (genvar line = 0; line < LINES; line++) begin : g_write_mark
    always_ff @(posedge clk) begin
      if (push_write[line])
        write_after_loss[line] <= |push_mark[line];
    end
  end

  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_lost
    logic         lost_on [LINES];
    logic         gone_on [LINES];
    logic         held_on [LINES];
    logic [39:0]  span_end [LINES];
    logic [39:0]  queued_seq [LINES];
    logic         inside_both;
    logic         stage_fresh;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:0]  order_spans;
    logic [39:0]  order_span_head;
    logic [39:0]  order_head_span;
    logic [39:0]  order_heads;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [39:0]  jump_next;
    logic         found_drop;
    logic         found_run;
    logic         found_known;

    assign span_clear[unit] = (expected_load && (expected_load_unit == 3'(unit))) || !unit_enable[unit];

    // Each line's oldest queued message of the unit ahead of E is known once
    // a whole pass has run with E unchanged, and stays known until E changes.
    // A pass that starts while it is known leaves it as it is. A found E, or
    // an E written, makes it unknown until the next pass.
    assign found_drop = change[unit] || !unit_enable[unit] || ((hit_load[0] || hit_missed[0]) && word_stage_onehot[0][unit]) || ((hit_load[1] || hit_missed[1]) && word_stage_onehot[1][unit]) || (write_match[0] && write_onehot[0][unit]) || (write_match[1] && write_onehot[1][unit]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found_run   <= 1'b0;
        found_known <= 1'b0;
      end else begin
        if (pass_start)
          found_run <= !found_drop && !found_known;
        else if (found_drop || pass_end)
          found_run <= 1'b0;
        if (found_drop)
          found_known <= 1'b0;
        else if (pass_end && found_run)
          found_known <= 1'b1;
      end
    end

    for (genvar line = 0; line < LINES; line++) begin : g_span
      logic         stored_any;
      logic         span_open;
      logic [39:0]  span_first;
      logic [39:0]  span_next;
      logic         lost_here;
      logic         store_here;
      logic         lost_ahead;
      logic         store_ahead;
      logic         mark_stale;
      logic         in_held;
      logic         head_ahead;
      logic         head_lost;
      logic         found_valid;
      logic         found_written;
      logic         found_after_loss;
      logic [39:0]  found_seq;
      logic         search_offer;
      logic         write_offer;
      logic         found_ahead;
      logic         found_lost;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [39:0]  from_first;
      logic [39:0]  from_next;
      logic [39:0]  lost_from_next;
      logic [39:0]  lost_from_first;
      logic [39:0]  push_from_first;
      logic [39:0]  push_from_next;
      /* verilator lint_on UNUSEDSIGNAL */

      assign lost_here  = lost_valid[line] && (lost_unit[line] == 3'(unit));
      assign store_here = push_write[line] && (push_unit[line] == 3'(unit));

      // A loss or a store behind the line's last arrival of the unit leaves
      // the span as it is, so a repeat can neither shorten a span nor close
      // it. The order is the sign of the 40-bit difference, as for E.
      assign lost_from_next  = lost_seq[line] - span_next;
      assign lost_from_first = lost_seq[line] - span_first;
      assign push_from_first = push_seq[line] - span_first;
      assign push_from_next  = push_seq[line] - span_next;
      assign lost_ahead      = lost_here && (span_open ? !lost_from_next[39] : (!stored_any || !lost_from_first[39]));
      assign store_ahead     = store_here && (span_open ? !push_from_next[39] : (!stored_any || !push_from_first[39]));

      // Open span
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stored_any <= 1'b0;
          span_open  <= 1'b0;
        end else if (span_clear[unit]) begin
          stored_any <= 1'b0;
          span_open  <= 1'b0;
        end else if (store_ahead) begin
          stored_any <= 1'b1;
          span_open  <= 1'b0;
        end else if (lost_ahead) begin
          span_open  <= 1'b1;
        end
      end

      // With no message stored since the clear, the span starts at its first
      // loss, since E may lie below every sequence that the line carried.
      always_ff @(posedge clk) begin
        if (store_ahead)
          span_first <= push_next[line];
        else if (lost_ahead && !span_open && !stored_any)
          span_first <= lost_seq[line];
        if (lost_ahead)
          span_next <= lost_next[line];
      end

      // Marks of the unit queued before a clear of its spans are not used
      // until the queue has emptied.
      always_ff @(posedge clk) begin
        if (!rst_n)
          mark_stale <= 1'b0;
        else if (span_clear[unit])
          mark_stale <= occupied[line] || push_write[line];
        else if (!occupied[line])
          mark_stale <= 1'b0;
      end

      assign push_mark[line][unit] = store_ahead && span_open && stored_any;

      // first <= E < next, with the signs of the 40-bit differences
      assign from_first = expected_seq[unit][39:0] - span_first;
      assign from_next  = expected_seq[unit][39:0] - span_next;
      assign in_held    = span_open && !from_first[39] && from_next[39];

      // Head of the unit ahead of E, and marked
      assign head_ahead = head0_valid[line] && head0_onehot[line][unit] && verdict_valid[line] && !verdict_skip[line] && !verdict_match[line] && !verdict_behind[line];
      assign head_lost  = head_ahead && head0_after_loss[line] && !mark_stale;

      // Oldest queued message of the unit ahead of E. The first that a pass
      // offers is taken, and a written one only while the pass has offered
      // none, since every descriptor written during a pass is newer than
      // those the pass reads. Records are cleared when E changes and when a
      // pass starts with them unknown.
      assign search_offer = candidate_load[line] && word_stage_onehot[line][unit];
      assign write_offer  = write_ahead[line] && write_onehot[line][unit];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          found_valid   <= 1'b0;
          found_written <= 1'b0;
        end else if (change[unit] || !unit_enable[unit] || (pass_start && !found_known)) begin
          found_valid   <= 1'b0;
          found_written <= 1'b0;
        end else if (search_offer && (!found_valid || found_written)) begin
          found_valid   <= 1'b1;
          found_written <= 1'b0;
        end else if (write_offer && !found_valid) begin
          found_valid   <= 1'b1;
          found_written <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (search_offer && (!found_valid || found_written)) begin
          found_seq        <= word_stage_seq[line];
          found_after_loss <= word_stage_after_loss[line];
        end else if (write_offer && !found_valid) begin
          found_seq        <= write_seq[line];
          found_after_loss <= write_after_loss[line];
        end
      end

      assign found_ahead = found_known && found_valid;
      assign found_lost  = found_ahead && found_after_loss && !mark_stale;

      assign lost_on[line] = in_held || head_lost || found_lost;
      assign gone_on[line] = in_held || head_ahead || found_ahead;
      assign held_on[line]  = in_held;
      assign span_end[line] = span_next;
      assign queued_seq[line] = found_ahead ? found_seq : head0_desc[line][62:23];
    end

    assign inside_both = (lost_on[0] || lost_on[1]) && gone_on[0] && gone_on[1];

    // Each line's end is its open span's, or else the sequence of its oldest
    // queued message of the unit ahead of E. The four orders are formed
    // beside the membership test, which only selects among them.
    assign order_spans     = span_end[0] - span_end[1];
    assign order_span_head = span_end[0] - queued_seq[1];
    assign order_head_span = queued_seq[0] - span_end[1];
    assign order_heads     = queued_seq[0] - queued_seq[1];

    // Stage 1: membership and the lower end, E lost on one line and passed
    // on the other
    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_fresh <= 1'b0;
      else
        stage_fresh <= inside_both && !change[unit] && !span_clear[unit];
    end

    always_ff @(posedge clk) begin
      case ({held_on[0], held_on[1]})
        2'b11:   jump_next <= order_spans[39] ? span_end[0] : span_end[1];
        2'b10:   jump_next <= order_span_head[39] ? span_end[0] : queued_seq[1];
        2'b01:   jump_next <= order_head_span[39] ? queued_seq[0] : span_end[1];
        default: jump_next <= order_heads[39] ? queued_seq[0] : queued_seq[1];
      endcase
    end

    // Stage 2: E unchanged since the membership was taken
    always_ff @(posedge clk) begin
      if (!rst_n)
        lost_both[unit] <= 1'b0;
      else
        lost_both[unit] <= stage_fresh && !change[unit] && !span_clear[unit];
    end

    assign jump_next_all[unit] = jump_next;
  end

  // ---------------------------------------------------------------------------
  // Waiting units and gap timers
  // ---------------------------------------------------------------------------

  logic [23:0]          timeout_last;
  logic [NUM_UNITS-1:0] waiting;
  logic [NUM_UNITS-1:0] expired;
  logic                 heads_known;
  logic                 any_resolvable;

  // Count at which a timer has expired, max(GAP_TIMEOUT, 1024) - 2, because
  // the compare is registered before it sets the expired flag.
  always_ff @(posedge clk) begin
    if (gap_timeout < 24'd1024)
      timeout_last <= 24'd1022;
    else
      timeout_last <= gap_timeout - 24'd2;
  end

  // While a fresh head has no verdict yet, a timer keeps the waiting state of
  // the cycle before. The one-cycle recompute after a stall or an arrival
  // then neither restarts nor pauses it.
  assign heads_known = (!head0_valid[0] || verdict_valid[0]) && (!head0_valid[1] || verdict_valid[1]);

  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_timer
    logic  head_match;
    logic  head_ahead;
    logic  timer_clear;
    logic  counting;
    logic  reached;
    logic  was_waiting;

    assign head_match  = (verdict_valid[0] && head0_onehot[0][unit] && !verdict_skip[0] && verdict_match[0]) || (verdict_valid[1] && head0_onehot[1][unit] && !verdict_skip[1] && verdict_match[1]);
    assign head_ahead  = (verdict_valid[0] && head0_onehot[0][unit] && !verdict_skip[0] && !verdict_match[0] && !verdict_behind[0]) || (verdict_valid[1] && head0_onehot[1][unit] && !verdict_skip[1] && !verdict_match[1] && !verdict_behind[1]);
    assign waiting[unit] = unit_enable[unit] && !head_match && (head_ahead || record_found[unit]);
    assign timer_clear   = change[unit] || (heads_known && !waiting[unit]);
    assign counting      = !timer_clear && (heads_known ? waiting[unit] : was_waiting) && !expired[unit];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap_timer[unit] <= '0;
        reached         <= 1'b0;
        expired[unit]   <= 1'b0;
        was_waiting     <= 1'b0;
      end else begin
        was_waiting <= !change[unit] && (heads_known ? waiting[unit] : was_waiting);
        if (timer_clear && (gap_timer[unit] != '0))
          gap_timer[unit] <= '0;
        else if (counting)
          gap_timer[unit] <= gap_timer[unit] + 24'd1;
        reached <= !timer_clear && (gap_timer[unit] >= timeout_last);
        if (timer_clear)
          expired[unit] <= 1'b0;
        else if (reached)
          expired[unit] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search passes
  // ---------------------------------------------------------------------------

  logic [NUM_UNITS-1:0] eligible;
  logic [NUM_UNITS-1:0] lowest;
  logic                 declare_start;

  assign any_resolvable = (head0_valid[0] && (!verdict_valid[0] || drop_ok[0] || emit_ok[0])) || (head0_valid[1] && (!verdict_valid[1] || drop_ok[1] || emit_ok[1]));

  // No pass starts while a declaration is pending, since pass_start would
  // re-arm a unit that a late write has just disarmed.
  assign pass_start = search_wanted && !pass_run && !declare_valid && !declare_second;
  assign pass_end   = pass_run && pass_done[0] && pass_done[1];

  assign queue_a_search_start  = pass_start;
  assign queue_b_search_start  = pass_start;
  assign queue_a_search_enable = search_wanted && !hit_valid[0];
  assign queue_b_search_enable = search_wanted && !hit_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_wanted <= 1'b0;
      pass_run      <= 1'b0;
      pass_done[0]  <= 1'b0;
      pass_done[1]  <= 1'b0;
    end else begin
      search_wanted <= (|waiting) && !any_resolvable;
      if (pass_start)
        pass_run <= 1'b1;
      else if (pass_end)
        pass_run <= 1'b0;
      pass_done[0] <= !pass_start && (pass_done[0] || word_stage_done[0]);
      pass_done[1] <= !pass_start && (pass_done[1] || word_stage_done[1]);
    end
  end

  // A unit is armed when its timer had expired at the start of the pass, and
  // disarmed by anything that means E[u] may still be in a queue.
  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_armed
    logic  disarm;

    assign disarm = change[unit] || !unit_enable[unit] || ((hit_load[0] || hit_missed[0]) && word_stage_onehot[0][unit]) || ((hit_load[1] || hit_missed[1]) && word_stage_onehot[1][unit]) || (write_match[0] && write_onehot[0][unit]) || (write_match[1] && write_onehot[1][unit]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        armed[unit] <= 1'b0;
      else if (pass_start)
        armed[unit] <= expired[unit] && !disarm;
      else if (disarm)
        armed[unit] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Gap declaration
  // ---------------------------------------------------------------------------

  assign eligible      = armed & record_found & waiting;
  assign lowest        = eligible & (~eligible + 1'b1);
  assign declare_start = pass_end && (|eligible) && !gap_valid && !declare_valid && !declare_second;

  // A unit whose E lies in lost runs of both lines is declared without a
  // pass, after any pass declaration of the same cycle.
  logic [NUM_UNITS-1:0] jump_eligible;
  logic [NUM_UNITS-1:0] jump_lowest;
  logic                 jump_start;
  logic [NUM_UNITS-1:0] jump_seen;
  logic                 jump_ok;

  assign jump_eligible = lost_both & waiting & unit_enable;
  assign jump_lowest   = jump_eligible & (~jump_eligible + 1'b1);
  assign jump_start    = !declare_start && (|jump_eligible) && !gap_valid && !declare_valid && !declare_second;

  // Descriptors written in the last three cycles before the move are not in
  // the distance read for it. The move is dropped when one of them belongs to
  // the declared unit and may lie below that distance, and the next pass
  // retries with the record updated.
  logic [7:0]  declare_all;
  logic        late_write;
  logic        late_lower;
  logic        late_record;

  assign declare_all = {{(8-NUM_UNITS){1'b0}}, declare_onehot};
  assign late_write  = (write_valid[0] && |(write_onehot[0] & declare_all)) || (write_valid[1] && |(write_onehot[1] & declare_all));
  assign late_lower  = (write_candidate_valid[0] && |(write_candidate_onehot[0] & declare_all) && (write_candidate_distance[0] < gap_distance)) || (write_candidate_valid[1] && |(write_candidate_onehot[1] & declare_all) && (write_candidate_distance[1] < gap_distance));
  assign late_record = |(record_lowered & declare_onehot);

  // A jump holds when E of the unit stayed inside both runs through the
  // cycles in which its distance was read.
  assign jump_ok = |(declare_onehot & lost_both & jump_seen & unit_enable);

  assign gap_apply = declare_second && !(expected_load && (expected_load_unit == declare_index)) && (declare_jump ? jump_ok : ((|(declare_onehot & armed & record_found)) && !late_write && !late_lower && !late_record));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      declare_valid  <= 1'b0;
      declare_second <= 1'b0;
      refresh        <= 1'b0;
    end else begin
      declare_valid  <= declare_start || jump_start;
      declare_second <= declare_valid;
      refresh        <= expected_load || gap_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (declare_start) begin
      declare_onehot <= lowest;
      declare_jump   <= 1'b0;
    end else if (jump_start) begin
      declare_onehot <= jump_lowest;
      declare_jump   <= 1'b1;
    end
  end

  // The index is encoded from the one-hot register. A register of its own
  // would copy one-hot bits, and synthesis would merge the two.
  assign declare_index = encode({{(8-NUM_UNITS){1'b0}}, declare_onehot});

  always_ff @(posedge clk) begin
    if (declare_valid)
      jump_seen <= lost_both;
  end

  assign jump_pick = pick_narrow({{(8-NUM_UNITS){1'b0}}, declare_onehot}, jump_next_all) - pick_narrow({{(8-NUM_UNITS){1'b0}}, declare_onehot}, expected_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_valid    <= 1'b0;
      gap_declared <= 1'b0;
    end else begin
      if (gap_apply)
        gap_valid <= 1'b1;
      else if (gap_ready)
        gap_valid <= 1'b0;
      gap_declared <= gap_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_apply) begin
      gap_unit          <= declare_index;
      gap_seq           <= gap_base[47:0];
      gap_count         <= (gap_distance > 40'd2047) ? 11'd2047 : gap_distance[10:0];
      gap_skipped       <= gap_distance[31:0];
    end
  end

  assign gap_declared_unit = gap_unit;

  assign arbiter_busy = lost_valid[0] || lost_valid[1] || queue_a_occupied || queue_b_occupied || pass_run || search_wanted || declare_valid || declare_second || refresh || gap_valid || hit_valid[0] || hit_valid[1] || candidate_valid[0] || candidate_valid[1] || write_candidate_valid[0] || write_candidate_valid[1];

endmodule
