// -----------------------------------------------------------------------------
// arb_top.sv : Cataract-ARB top level
// -----------------------------------------------------------------------------

module arb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic [63:0]  line0_a_tdata,
  input  logic [7:0]   line0_a_tkeep,
  input  logic         line0_a_tvalid,
  input  logic         line0_a_tlast,
  input  logic [63:0]  line0_b_tdata,
  input  logic [7:0]   line0_b_tkeep,
  input  logic         line0_b_tvalid,
  input  logic         line0_b_tlast,
  input  logic [63:0]  line1_a_tdata,
  input  logic [7:0]   line1_a_tkeep,
  input  logic         line1_a_tvalid,
  input  logic         line1_a_tlast,
  input  logic [63:0]  line1_b_tdata,
  input  logic [7:0]   line1_b_tkeep,
  input  logic         line1_b_tvalid,
  input  logic         line1_b_tlast,
  input  logic [63:0]  line2_a_tdata,
  input  logic [7:0]   line2_a_tkeep,
  input  logic         line2_a_tvalid,
  input  logic         line2_a_tlast,
  input  logic [63:0]  line2_b_tdata,
  input  logic [7:0]   line2_b_tkeep,
  input  logic         line2_b_tvalid,
  input  logic         line2_b_tlast,
  input  logic [63:0]  line3_a_tdata,
  input  logic [7:0]   line3_a_tkeep,
  input  logic         line3_a_tvalid,
  input  logic         line3_a_tlast,
  input  logic [63:0]  line3_b_tdata,
  input  logic [7:0]   line3_b_tkeep,
  input  logic         line3_b_tvalid,
  input  logic         line3_b_tlast,

  output logic [511:0] host_tdata,
  output logic [63:0]  host_tkeep,
  output logic         host_tvalid,
  input  logic         host_tready,

  input  logic [47:0]  ts_value,

  output logic         axil_clk_out,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [15:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         axil_irq,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Must equal the default NUM_UNITS of arb_feed, which is not overridden
  // here. It is only reported in ARB_INFO.
  localparam int NUM_UNITS = 2;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       axil_clk;
  logic       line_reset;
  logic       stream_reset;
  logic       control_reset;
  logic [3:0] feed_rst_n;
  logic       slave_reset;
  logic       slave_flag_reset;
  logic       slave_ready_gate;
  logic       slave_answer_gate;

  clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .scan_en           (scan_en),
    .axil_clk          (axil_clk),
    .axil_clk_out      (axil_clk_out),
    .line_reset        (line_reset),
    .stream_reset      (stream_reset),
    .control_reset     (control_reset),
    .feed_rst_n        (feed_rst_n),
    .slave_reset       (slave_reset),
    .slave_flag_reset  (slave_flag_reset),
    .slave_ready_gate  (slave_ready_gate),
    .slave_answer_gate (slave_answer_gate)
  );

  // ---------------------------------------------------------------------------
  // Line stations
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] feed_a_tdata;
  logic [3:0][7:0]  feed_a_tkeep;
  logic [3:0]       feed_a_tvalid;
  logic [3:0]       feed_a_tlast;
  logic [3:0][63:0] feed_b_tdata;
  logic [3:0][7:0]  feed_b_tkeep;
  logic [3:0]       feed_b_tvalid;
  logic [3:0]       feed_b_tlast;
  logic [3:0]       feed_wake;
  logic [3:0]       access_wake;

  line_station u_line_station0 (
    .clk           (clk),
    .reset         (line_reset),
    .pin_a_tdata   (line0_a_tdata),
    .pin_a_tkeep   (line0_a_tkeep),
    .pin_a_tvalid  (line0_a_tvalid),
    .pin_a_tlast   (line0_a_tlast),
    .pin_b_tdata   (line0_b_tdata),
    .pin_b_tkeep   (line0_b_tkeep),
    .pin_b_tvalid  (line0_b_tvalid),
    .pin_b_tlast   (line0_b_tlast),
    .access_wake   (access_wake[0]),
    .feed_a_tdata  (feed_a_tdata[0]),
    .feed_a_tkeep  (feed_a_tkeep[0]),
    .feed_a_tvalid (feed_a_tvalid[0]),
    .feed_a_tlast  (feed_a_tlast[0]),
    .feed_b_tdata  (feed_b_tdata[0]),
    .feed_b_tkeep  (feed_b_tkeep[0]),
    .feed_b_tvalid (feed_b_tvalid[0]),
    .feed_b_tlast  (feed_b_tlast[0]),
    .wake          (feed_wake[0])
  );

  line_station u_line_station1 (
    .clk           (clk),
    .reset         (line_reset),
    .pin_a_tdata   (line1_a_tdata),
    .pin_a_tkeep   (line1_a_tkeep),
    .pin_a_tvalid  (line1_a_tvalid),
    .pin_a_tlast   (line1_a_tlast),
    .pin_b_tdata   (line1_b_tdata),
    .pin_b_tkeep   (line1_b_tkeep),
    .pin_b_tvalid  (line1_b_tvalid),
    .pin_b_tlast   (line1_b_tlast),
    .access_wake   (access_wake[1]),
    .feed_a_tdata  (feed_a_tdata[1]),
    .feed_a_tkeep  (feed_a_tkeep[1]),
    .feed_a_tvalid (feed_a_tvalid[1]),
    .feed_a_tlast  (feed_a_tlast[1]),
    .feed_b_tdata  (feed_b_tdata[1]),
    .feed_b_tkeep  (feed_b_tkeep[1]),
    .feed_b_tvalid (feed_b_tvalid[1]),
    .feed_b_tlast  (feed_b_tlast[1]),
    .wake          (feed_wake[1])
  );

  line_station u_line_station2 (
    .clk           (clk),
    .reset         (line_reset),
    .pin_a_tdata   (line2_a_tdata),
    .pin_a_tkeep   (line2_a_tkeep),
    .pin_a_tvalid  (line2_a_tvalid),
    .pin_a_tlast   (line2_a_tlast),
    .pin_b_tdata   (line2_b_tdata),
    .pin_b_tkeep   (line2_b_tkeep),
    .pin_b_tvalid  (line2_b_tvalid),
    .pin_b_tlast   (line2_b_tlast),
    .access_wake   (access_wake[2]),
    .feed_a_tdata  (feed_a_tdata[2]),
    .feed_a_tkeep  (feed_a_tkeep[2]),
    .feed_a_tvalid (feed_a_tvalid[2]),
    .feed_a_tlast  (feed_a_tlast[2]),
    .feed_b_tdata  (feed_b_tdata[2]),
    .feed_b_tkeep  (feed_b_tkeep[2]),
    .feed_b_tvalid (feed_b_tvalid[2]),
    .feed_b_tlast  (feed_b_tlast[2]),
    .wake          (feed_wake[2])
  );

  line_station u_line_station3 (
    .clk           (clk),
    .reset         (line_reset),
    .pin_a_tdata   (line3_a_tdata),
    .pin_a_tkeep   (line3_a_tkeep),
    .pin_a_tvalid  (line3_a_tvalid),
    .pin_a_tlast   (line3_a_tlast),
    .pin_b_tdata   (line3_b_tdata),
    .pin_b_tkeep   (line3_b_tkeep),
    .pin_b_tvalid  (line3_b_tvalid),
    .pin_b_tlast   (line3_b_tlast),
    .access_wake   (access_wake[3]),
    .feed_a_tdata  (feed_a_tdata[3]),
    .feed_a_tkeep  (feed_a_tkeep[3]),
    .feed_a_tvalid (feed_a_tvalid[3]),
    .feed_a_tlast  (feed_a_tlast[3]),
    .feed_b_tdata  (feed_b_tdata[3]),
    .feed_b_tkeep  (feed_b_tkeep[3]),
    .feed_b_tvalid (feed_b_tvalid[3]),
    .feed_b_tlast  (feed_b_tlast[3]),
    .wake          (feed_wake[3])
  );

  // ---------------------------------------------------------------------------
  // Timestamp station
  // ---------------------------------------------------------------------------

  logic [3:0][47:0] feed_ts_value;

  ts_station u_ts_station (
    .clk           (clk),
    .reset         (stream_reset),
    .ts_value      (ts_value),
    .feed_ts_value (feed_ts_value)
  );

  // ---------------------------------------------------------------------------
  // Feed partitions
  // ---------------------------------------------------------------------------

  logic [3:0][127:0] egr_tdata;
  logic [3:0]        egr_tvalid;
  logic [3:0]        egr_tready;
  logic [3:0]        cfg_req;
  logic [3:0]        cfg_write;
  logic [3:0][9:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        cfg_err;
  logic [3:0]        gap_valid;
  logic [3:0]        gap_ready;
  logic [3:0][2:0]   gap_unit;
  logic [3:0][47:0]  gap_seq;
  logic [3:0][10:0]  gap_count;

  // Chain k runs from scan_in[k] through chain k of every partition in turn.
  logic [4:0][7:0]   chain;

  assign chain[0] = scan_in[7:0];

  arb_feed u_feed0 (
    .clk           (clk),
    .rst_n         (feed_rst_n[0]),
    .line_a_tdata  (feed_a_tdata[0]),
    .line_a_tkeep  (feed_a_tkeep[0]),
    .line_a_tvalid (feed_a_tvalid[0]),
    .line_a_tlast  (feed_a_tlast[0]),
    .line_b_tdata  (feed_b_tdata[0]),
    .line_b_tkeep  (feed_b_tkeep[0]),
    .line_b_tvalid (feed_b_tvalid[0]),
    .line_b_tlast  (feed_b_tlast[0]),
    .egr_tdata     (egr_tdata[0]),
    .egr_tvalid    (egr_tvalid[0]),
    .egr_tready    (egr_tready[0]),
    .ts_value      (feed_ts_value[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_err       (cfg_err[0]),
    .gap_valid     (gap_valid[0]),
    .gap_ready     (gap_ready[0]),
    .gap_unit      (gap_unit[0]),
    .gap_seq       (gap_seq[0]),
    .gap_count     (gap_count[0]),
    .wake          (feed_wake[0]),
    .scan_en       (scan_en),
    .scan_in       (chain[0]),
    .scan_out      (chain[1])
  );

  arb_feed u_feed1 (
    .clk           (clk),
    .rst_n         (feed_rst_n[1]),
    .line_a_tdata  (feed_a_tdata[1]),
    .line_a_tkeep  (feed_a_tkeep[1]),
    .line_a_tvalid (feed_a_tvalid[1]),
    .line_a_tlast  (feed_a_tlast[1]),
    .line_b_tdata  (feed_b_tdata[1]),
    .line_b_tkeep  (feed_b_tkeep[1]),
    .line_b_tvalid (feed_b_tvalid[1]),
    .line_b_tlast  (feed_b_tlast[1]),
    .egr_tdata     (egr_tdata[1]),
    .egr_tvalid    (egr_tvalid[1]),
    .egr_tready    (egr_tready[1]),
    .ts_value      (feed_ts_value[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_err       (cfg_err[1]),
    .gap_valid     (gap_valid[1]),
    .gap_ready     (gap_ready[1]),
    .gap_unit      (gap_unit[1]),
    .gap_seq       (gap_seq[1]),
    .gap_count     (gap_count[1]),
    .wake          (feed_wake[1]),
    .scan_en       (scan_en),
    .scan_in       (chain[1]),
    .scan_out      (chain[2])
  );

  arb_feed u_feed2 (
    .clk           (clk),
    .rst_n         (feed_rst_n[2]),
    .line_a_tdata  (feed_a_tdata[2]),
    .line_a_tkeep  (feed_a_tkeep[2]),
    .line_a_tvalid (feed_a_tvalid[2]),
    .line_a_tlast  (feed_a_tlast[2]),
    .line_b_tdata  (feed_b_tdata[2]),
    .line_b_tkeep  (feed_b_tkeep[2]),
    .line_b_tvalid (feed_b_tvalid[2]),
    .line_b_tlast  (feed_b_tlast[2]),
    .egr_tdata     (egr_tdata[2]),
    .egr_tvalid    (egr_tvalid[2]),
    .egr_tready    (egr_tready[2]),
    .ts_value      (feed_ts_value[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_err       (cfg_err[2]),
    .gap_valid     (gap_valid[2]),
    .gap_ready     (gap_ready[2]),
    .gap_unit      (gap_unit[2]),
    .gap_seq       (gap_seq[2]),
    .gap_count     (gap_count[2]),
    .wake          (feed_wake[2]),
    .scan_en       (scan_en),
    .scan_in       (chain[2]),
    .scan_out      (chain[3])
  );

  arb_feed u_feed3 (
    .clk           (clk),
    .rst_n         (feed_rst_n[3]),
    .line_a_tdata  (feed_a_tdata[3]),
    .line_a_tkeep  (feed_a_tkeep[3]),
    .line_a_tvalid (feed_a_tvalid[3]),
    .line_a_tlast  (feed_a_tlast[3]),
    .line_b_tdata  (feed_b_tdata[3]),
    .line_b_tkeep  (feed_b_tkeep[3]),
    .line_b_tvalid (feed_b_tvalid[3]),
    .line_b_tlast  (feed_b_tlast[3]),
    .egr_tdata     (egr_tdata[3]),
    .egr_tvalid    (egr_tvalid[3]),
    .egr_tready    (egr_tready[3]),
    .ts_value      (feed_ts_value[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_err       (cfg_err[3]),
    .gap_valid     (gap_valid[3]),
    .gap_ready     (gap_ready[3]),
    .gap_unit      (gap_unit[3]),
    .gap_seq       (gap_seq[3]),
    .gap_count     (gap_count[3]),
    .wake          (feed_wake[3]),
    .scan_en       (scan_en),
    .scan_in       (chain[3]),
    .scan_out      (chain[4])
  );

  // Chain 8 is closed after scan insertion
  assign scan_out[7:0] = chain[4];
  assign scan_out[8]   = 1'b0;

  // ---------------------------------------------------------------------------
  // Egress links and staging
  // ---------------------------------------------------------------------------

  logic [3:0][127:0] spine_data;
  logic [3:0]        spine_valid;
  logic [3:0]        spine_ready;
  logic [3:0][127:0] stage_data;
  logic [3:0]        stage_valid;
  logic [3:0]        stage_ready;
  logic [3:0][127:0] lane_data;
  logic [3:0]        lane_valid;
  logic              lane_ready;

  for (genvar feed = 0; feed < 4; feed++) begin : g_egress

    // Beside the partition
    link_station #(
      .WIDTH (128)
    ) u_part_station (
      .clk       (clk),
      .reset     (stream_reset),
      .in_valid  (egr_tvalid[feed]),
      .in_data   (egr_tdata[feed]),
      .in_ready  (egr_tready[feed]),
      .out_valid (spine_valid[feed]),
      .out_data  (spine_data[feed]),
      .out_ready (spine_ready[feed])
    );

    // In the spine
    link_station #(
      .WIDTH (128)
    ) u_spine_station (
      .clk       (clk),
      .reset     (stream_reset),
      .in_valid  (spine_valid[feed]),
      .in_data   (spine_data[feed]),
      .in_ready  (spine_ready[feed]),
      .out_valid (stage_valid[feed]),
      .out_data  (stage_data[feed]),
      .out_ready (stage_ready[feed])
    );

    stage_fifo u_stage_fifo (
      .clk       (clk),
      .reset     (stream_reset),
      .in_valid  (stage_valid[feed]),
      .in_data   (stage_data[feed]),
      .in_ready  (stage_ready[feed]),
      .out_valid (lane_valid[feed]),
      .out_data  (lane_data[feed]),
      .out_ready (lane_ready)
    );

  end

  // ---------------------------------------------------------------------------
  // Host merge
  // ---------------------------------------------------------------------------

  logic host_stall;

  host_merge u_host_merge (
    .clk         (clk),
    .reset       (stream_reset),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_ready  (lane_ready),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .host_stall  (host_stall)
  );

  // ---------------------------------------------------------------------------
  // Gap log
  // ---------------------------------------------------------------------------

  logic [3:0][61:0] gap_event;
  logic             log_read_start;
  logic [7:0]       log_read_word;
  logic             log_read_done;
  logic [31:0]      log_read_data;
  logic             read_index_write;
  logic [7:0]       read_index_value;
  logic             overflow_clear;
  logic [7:0]       write_index;
  logic [7:0]       read_index;
  logic [31:0]      overflow_count;
  logic             overflow_flag;
  logic             log_not_empty;

  // Unit bits above NUM_UNITS are logged as zero. The partitions drive them
  // from tie cells, which their timing views leave without arcs, so the log
  // registers would otherwise be timed in no mode.
  localparam int       UNIT_BITS = (NUM_UNITS > 1) ? $clog2(NUM_UNITS) : 1;
  localparam bit [2:0] UNIT_MASK = 3'((1 << UNIT_BITS) - 1);

  always_comb begin
    for (int feed = 0; feed < 4; feed++) begin
      gap_event[feed] = {gap_unit[feed] & UNIT_MASK, gap_count[feed], gap_seq[feed]};
    end
  end

  gap_log u_gap_log (
    .clk              (clk),
    .reset            (control_reset),
    .gap_valid        (gap_valid),
    .gap_event        (gap_event),
    .gap_ready        (gap_ready),
    .read_start       (log_read_start),
    .read_word        (log_read_word),
    .read_done        (log_read_done),
    .read_data        (log_read_data),
    .read_index_write (read_index_write),
    .read_index_value (read_index_value),
    .overflow_clear   (overflow_clear),
    .write_index      (write_index),
    .read_index       (read_index),
    .overflow_count   (overflow_count),
    .overflow_flag    (overflow_flag),
    .log_not_empty    (log_not_empty)
  );

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        hub_busy;
  logic        irq;

  reg_hub #(
    .NUM_UNITS (NUM_UNITS)
  ) u_reg_hub (
    .clk               (clk),
    .reset             (control_reset),
    .slave_reset       (slave_reset),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .busy              (hub_busy),
    .irq               (irq),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_err           (cfg_err),
    .access_wake       (access_wake),
    .log_read_start    (log_read_start),
    .log_read_word     (log_read_word),
    .log_read_done     (log_read_done),
    .log_read_data     (log_read_data),
    .read_index_write  (read_index_write),
    .read_index_value  (read_index_value),
    .overflow_clear    (overflow_clear),
    .write_index       (write_index),
    .read_index        (read_index),
    .overflow_count    (overflow_count),
    .overflow_flag     (overflow_flag),
    .log_not_empty     (log_not_empty),
    .host_stall        (host_stall)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave
  // ---------------------------------------------------------------------------

  // Address bits 1:0 select a byte within a register and are ignored. Scan
  // input 8 is connected when chain 8 is inserted.
  logic [4:0] unused_inputs;

  assign unused_inputs = {axil_awaddr[1:0], axil_araddr[1:0], scan_in[8]};

  axil_slave u_axil_slave (
    .axil_clk        (axil_clk),
    .slave_reset     (slave_reset),
    .flag_reset      (slave_flag_reset),
    .ready_gate      (slave_ready_gate),
    .answer_gate     (slave_answer_gate),
    .axil_awaddr     (axil_awaddr[15:2]),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr[15:2]),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_irq        (axil_irq),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .hub_busy        (hub_busy),
    .irq             (irq)
  );

endmodule
