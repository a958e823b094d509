// -----------------------------------------------------------------------------
// arb_feed.sv : feed partition, two lines to one record stream
// -----------------------------------------------------------------------------

module arb_feed #(
  parameter int NUM_UNITS = 2
) (
  input  logic          clk,
  input  logic          rst_n,

  // Line A
  input  logic [63:0]   line_a_tdata,
  input  logic [7:0]    line_a_tkeep,
  input  logic          line_a_tvalid,
  input  logic          line_a_tlast,

  // Line B
  input  logic [63:0]   line_b_tdata,
  input  logic [7:0]    line_b_tkeep,
  input  logic          line_b_tvalid,
  input  logic          line_b_tlast,

  // Record stream
  output logic [127:0]  egr_tdata,
  output logic          egr_tvalid,
  input  logic          egr_tready,

  input  logic [47:0]   ts_value,

  // Register port
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [9:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          cfg_err,

  // Gap events
  output logic          gap_valid,
  input  logic          gap_ready,
  output logic [2:0]    gap_unit,
  output logic [47:0]   gap_seq,
  output logic [10:0]   gap_count,

  input  logic          wake,

  // Scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  logic  gclk;
  logic  busy;

  feed_clock u_clock (
    .clk       (clk),
    .rst_n     (rst_n),
    .wake      (wake),
    .busy      (busy),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  assign scan_out = 8'd0;

  // Timestamp input register
  logic [47:0]  timestamp;

  always_ff @(posedge gclk) begin
    timestamp <= ts_value;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [NUM_UNITS-1:0]     unit_enable;
  logic [23:0]              gap_timeout;
  logic [NUM_UNITS*80-1:0]  session;
  logic                     expected_load;
  logic [2:0]               expected_load_unit;
  logic [63:0]              expected_load_value;
  logic [NUM_UNITS*64-1:0]  expected;
  logic [1:0]               count_packet;
  logic [1:0]               count_message;
  logic [1:0]               count_malformed;
  logic [1:0]               count_unknown;
  logic [1:0]               count_overflow;
  logic                     emit_valid;
  logic                     emit_ready;
  logic                     emit_line;
  logic [8:0]               emit_addr;
  logic [10:0]              emit_length;
  logic [2:0]               emit_unit;
  logic [63:0]              emit_seq;
  logic                     drop_valid;
  logic [2:0]               drop_unit;
  logic                     gap_declared;
  logic [2:0]               gap_declared_unit;
  logic [31:0]              gap_skipped;
  logic                     regs_busy;

  feed_regs #(
    .NUM_UNITS (NUM_UNITS)
  ) u_regs (
    .clk                 (gclk),
    .rst_n               (rst_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_err             (cfg_err),
    .unit_enable         (unit_enable),
    .gap_timeout         (gap_timeout),
    .session             (session),
    .expected_load       (expected_load),
    .expected_load_unit  (expected_load_unit),
    .expected_load_value (expected_load_value),
    .expected            (expected),
    .count_packet        (count_packet),
    .count_message       (count_message),
    .count_malformed     (count_malformed),
    .count_unknown       (count_unknown),
    .count_overflow      (count_overflow),
    .emit_valid          (emit_valid),
    .emit_unit           (emit_unit),
    .drop_valid          (drop_valid),
    .drop_unit           (drop_unit),
    .gap_declared        (gap_declared),
    .gap_declared_unit   (gap_declared_unit),
    .gap_skipped         (gap_skipped),
    .busy                (regs_busy)
  );

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------

  logic [63:0]   line_tdata [2];
  logic [7:0]    line_tkeep [2];
  logic          line_tvalid [2];
  logic          line_tlast [2];

  assign line_tdata[0]  = line_a_tdata;
  assign line_tkeep[0]  = line_a_tkeep;
  assign line_tvalid[0] = line_a_tvalid;
  assign line_tlast[0]  = line_a_tlast;
  assign line_tdata[1]  = line_b_tdata;
  assign line_tkeep[1]  = line_b_tkeep;
  assign line_tvalid[1] = line_b_tvalid;
  assign line_tlast[1]  = line_b_tlast;

  logic [9:0]    space_limit [2];
  logic [9:0]    write_pointer [2];
  logic          push_valid [2];
  logic [62:0]   push_desc [2];
  logic          push_after_loss [2];
  logic          push_ready [2];
  logic          parser_busy [2];
  logic          lost_valid [2];
  logic [2:0]    lost_unit [2];
  logic [39:0]   lost_seq [2];
  logic          buffer_busy [2];
  logic          read_valid [2];
  logic [8:0]    read_addr [2];
  logic          read_data_valid [2];
  logic [127:0]  read_data [2];
  logic [1:0]    hold_busy [2];
  logic          pass [2];
  logic [6:0]    pass_words [2];
  logic          unread_valid [2];
  logic [8:0]    unread_addr [2];

  for (genvar line = 0; line < 2; line++) begin : g_line
    logic          write_even_valid;
    logic [7:0]    write_even_row;
    logic [127:0]  write_even_data;
    logic          write_odd_valid;
    logic [7:0]    write_odd_row;
    logic [127:0]  write_odd_data;

    line_parser #(
      .NUM_UNITS (NUM_UNITS)
    ) u_parser (
      .clk              (gclk),
      .rst_n            (rst_n),
      .line_tdata       (line_tdata[line]),
      .line_tkeep       (line_tkeep[line]),
      .line_tvalid      (line_tvalid[line]),
      .line_tlast       (line_tlast[line]),
      .unit_enable      (unit_enable),
      .session          (session),
      .space_limit      (space_limit[line]),
      .write_pointer    (write_pointer[line]),
      .write_even_valid (write_even_valid),
      .write_even_row   (write_even_row),
      .write_even_data  (write_even_data),
      .write_odd_valid  (write_odd_valid),
      .write_odd_row    (write_odd_row),
      .write_odd_data   (write_odd_data),
      .push_valid       (push_valid[line]),
      .push_desc        (push_desc[line]),
      .push_ready       (push_ready[line]),
      .count_packet     (count_packet[line]),
      .count_message    (count_message[line]),
      .count_malformed  (count_malformed[line]),
      .count_unknown    (count_unknown[line]),
      .count_overflow   (count_overflow[line]),
      .lost_valid       (lost_valid[line]),
      .lost_unit        (lost_unit[line]),
      .lost_seq         (lost_seq[line]),
      .busy             (parser_busy[line])
    );

    msg_buffer u_buffer (
      .clk              (gclk),
      .rst_n            (rst_n),
      .write_even_valid (write_even_valid),
      .write_even_row   (write_even_row),
      .write_even_data  (write_even_data),
      .write_odd_valid  (write_odd_valid),
      .write_odd_row    (write_odd_row),
      .write_odd_data   (write_odd_data),
      .read_valid       (read_valid[line]),
      .read_addr        (read_addr[line]),
      .read_data_valid  (read_data_valid[line]),
      .read_data        (read_data[line]),
      .hold_busy        (hold_busy[line]),
      .write_pointer    (write_pointer[line]),
      .pass             (pass[line]),
      .pass_words       (pass_words[line]),
      .unread_valid     (unread_valid[line]),
      .unread_addr      (unread_addr[line]),
      .space_limit      (space_limit[line]),
      .busy             (buffer_busy[line])
    );
  end

  // ---------------------------------------------------------------------------
  // Descriptor queues and arbiter
  // ---------------------------------------------------------------------------

  logic         queue_occupied [2];
  logic         head0_valid [2];
  logic [62:0]  head0_desc [2];
  logic [7:0]   head0_slot [2];
  logic [7:0]   head0_unit_onehot [2];
  logic         head0_after_loss [2];
  logic         head1_valid [2];
  logic [62:0]  head1_desc [2];
  logic [7:0]   head1_slot [2];
  logic [7:0]   head1_unit_onehot [2];
  logic         queue_pop [2];
  logic         search_start [2];
  logic         search_enable [2];
  logic         search_valid [2];
  logic [62:0]  search_desc [2];
  logic         search_after_loss [2];
  logic [7:0]   search_slot [2];
  logic         search_done [2];

  for (genvar line = 0; line < 2; line++) begin : g_queue
    desc_queue u_queue (
      .clk               (gclk),
      .rst_n             (rst_n),
      .push_valid        (push_valid[line]),
      .push_desc         (push_desc[line]),
      .push_after_loss   (push_after_loss[line]),
      .push_ready        (push_ready[line]),
      .occupied          (queue_occupied[line]),
      .head0_valid       (head0_valid[line]),
      .head0_desc        (head0_desc[line]),
      .head0_slot        (head0_slot[line]),
      .head0_unit_onehot (head0_unit_onehot[line]),
      .head0_after_loss  (head0_after_loss[line]),
      .head1_valid       (head1_valid[line]),
      .head1_desc        (head1_desc[line]),
      .head1_slot        (head1_slot[line]),
      .head1_unit_onehot (head1_unit_onehot[line]),
      .pop               (queue_pop[line]),
      .search_start      (search_start[line]),
      .search_enable     (search_enable[line]),
      .search_valid      (search_valid[line]),
      .search_desc       (search_desc[line]),
      .search_after_loss (search_after_loss[line]),
      .search_slot       (search_slot[line]),
      .search_done       (search_done[line])
    );
  end

  logic  arbiter_busy;

  seq_arbiter #(
    .NUM_UNITS (NUM_UNITS)
  ) u_arbiter (
    .clk                       (gclk),
    .rst_n                     (rst_n),
    .unit_enable               (unit_enable),
    .gap_timeout               (gap_timeout),
    .expected_load             (expected_load),
    .expected_load_unit        (expected_load_unit),
    .expected_load_value       (expected_load_value),
    .expected                  (expected),
    .queue_a_occupied          (queue_occupied[0]),
    .queue_a_head0_valid       (head0_valid[0]),
    .queue_a_head0_desc        (head0_desc[0]),
    .queue_a_head0_slot        (head0_slot[0]),
    .queue_a_head0_unit_onehot (head0_unit_onehot[0]),
    .queue_a_head0_after_loss  (head0_after_loss[0]),
    .queue_a_head1_valid       (head1_valid[0]),
    .queue_a_head1_desc        (head1_desc[0]),
    .queue_a_head1_slot        (head1_slot[0]),
    .queue_a_head1_unit_onehot (head1_unit_onehot[0]),
    .queue_a_pop               (queue_pop[0]),
    .queue_a_search_start      (search_start[0]),
    .queue_a_search_enable     (search_enable[0]),
    .queue_a_search_valid      (search_valid[0]),
    .queue_a_search_desc       (search_desc[0]),
    .queue_a_search_after_loss (search_after_loss[0]),
    .queue_a_search_slot       (search_slot[0]),
    .queue_a_search_done       (search_done[0]),
    .queue_a_push_valid        (push_valid[0]),
    .queue_a_push_ready        (push_ready[0]),
    .queue_a_push_desc         (push_desc[0]),
    .queue_a_push_after_loss   (push_after_loss[0]),
    .queue_b_occupied          (queue_occupied[1]),
    .queue_b_head0_valid       (head0_valid[1]),
    .queue_b_head0_desc        (head0_desc[1]),
    .queue_b_head0_slot        (head0_slot[1]),
    .queue_b_head0_unit_onehot (head0_unit_onehot[1]),
    .queue_b_head0_after_loss  (head0_after_loss[1]),
    .queue_b_head1_valid       (head1_valid[1]),
    .queue_b_head1_desc        (head1_desc[1]),
    .queue_b_head1_slot        (head1_slot[1]),
    .queue_b_head1_unit_onehot (head1_unit_onehot[1]),
    .queue_b_pop               (queue_pop[1]),
    .queue_b_search_start      (search_start[1]),
    .queue_b_search_enable     (search_enable[1]),
    .queue_b_search_valid      (search_valid[1]),
    .queue_b_search_desc       (search_desc[1]),
    .queue_b_search_after_loss (search_after_loss[1]),
    .queue_b_search_slot       (search_slot[1]),
    .queue_b_search_done       (search_done[1]),
    .queue_b_push_valid        (push_valid[1]),
    .queue_b_push_ready        (push_ready[1]),
    .queue_b_push_desc         (push_desc[1]),
    .queue_b_push_after_loss   (push_after_loss[1]),
    .line_a_lost_valid         (lost_valid[0]),
    .line_a_lost_unit          (lost_unit[0]),
    .line_a_lost_seq           (lost_seq[0]),
    .line_b_lost_valid         (lost_valid[1]),
    .line_b_lost_unit          (lost_unit[1]),
    .line_b_lost_seq           (lost_seq[1]),
    .emit_valid                (emit_valid),
    .emit_ready                (emit_ready),
    .emit_line                 (emit_line),
    .emit_addr                 (emit_addr),
    .emit_length               (emit_length),
    .emit_unit                 (emit_unit),
    .emit_seq                  (emit_seq),
    .drop_valid                (drop_valid),
    .drop_unit                 (drop_unit),
    .pass_a                    (pass[0]),
    .pass_words_a              (pass_words[0]),
    .pass_b                    (pass[1]),
    .pass_words_b              (pass_words[1]),
    .gap_valid                 (gap_valid),
    .gap_ready                 (gap_ready),
    .gap_unit                  (gap_unit),
    .gap_seq                   (gap_seq),
    .gap_count                 (gap_count),
    .gap_skipped               (gap_skipped),
    .gap_declared              (gap_declared),
    .gap_declared_unit         (gap_declared_unit),
    .arbiter_busy              (arbiter_busy)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic  egress_busy;

  egress_packer u_egress (
    .clk               (gclk),
    .rst_n             (rst_n),
    .emit_valid        (emit_valid),
    .emit_ready        (emit_ready),
    .emit_line         (emit_line),
    .emit_addr         (emit_addr),
    .emit_length       (emit_length),
    .emit_unit         (emit_unit),
    .emit_seq          (emit_seq),
    .timestamp         (timestamp),
    .read_a_valid      (read_valid[0]),
    .read_a_addr       (read_addr[0]),
    .read_a_data_valid (read_data_valid[0]),
    .read_a_data       (read_data[0]),
    .hold_a_busy       (hold_busy[0]),
    .read_b_valid      (read_valid[1]),
    .read_b_addr       (read_addr[1]),
    .read_b_data_valid (read_data_valid[1]),
    .read_b_data       (read_data[1]),
    .hold_b_busy       (hold_busy[1]),
    .write_pointer_a   (write_pointer[0][8:0]),
    .write_pointer_b   (write_pointer[1][8:0]),
    .unread_a_valid    (unread_valid[0]),
    .unread_a_addr     (unread_addr[0]),
    .unread_b_valid    (unread_valid[1]),
    .unread_b_addr     (unread_addr[1]),
    .egr_tdata         (egr_tdata),
    .egr_tvalid        (egr_tvalid),
    .egr_tready        (egr_tready),
    .busy              (egress_busy)
  );

  assign busy = parser_busy[0] || parser_busy[1] || buffer_busy[0] || buffer_busy[1] || arbiter_busy || egress_busy || regs_busy;

endmodule
