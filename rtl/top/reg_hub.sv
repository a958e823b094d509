// -----------------------------------------------------------------------------
// reg_hub.sv : core register bus, top registers and feed access
// -----------------------------------------------------------------------------

module reg_hub #(
  parameter int NUM_UNITS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 slave_reset,

  // Request and response with the AXI4-Lite slave
  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [15:2]          request_addr,
  input  logic [31:0]          request_wdata,
  output logic                 response_toggle,
  output logic                 response_error,
  output logic [31:0]          response_rdata,
  output logic                 busy,
  output logic                 irq,

  // Partition register ports
  output logic [3:0]           cfg_req,
  output logic [3:0]           cfg_write,
  output logic [3:0][9:0]      cfg_addr,
  output logic [3:0][31:0]     cfg_wdata,
  input  logic [3:0]           cfg_ack,
  input  logic [3:0][31:0]     cfg_rdata,
  input  logic [3:0]           cfg_err,
  output logic [3:0]           access_wake,

  // Gap log
  output logic                 log_read_start,
  output logic [7:0]           log_read_word,
  input  logic                 log_read_done,
  input  logic [31:0]          log_read_data,
  output logic                 read_index_write,
  output logic [7:0]           read_index_value,
  output logic                 overflow_clear,
  input  logic [7:0]           write_index,
  input  logic [7:0]           read_index,
  input  logic [31:0]          overflow_count,
  input  logic                 overflow_flag,
  input  logic                 log_not_empty,

  input  logic                 host_stall
);

  localparam logic [31:0] ARB_ID_VALUE   = 32'h4152_4201;
  localparam logic [31:0] ARB_INFO_VALUE = {24'd0, 4'd4, 4'(NUM_UNITS)};

  // Top register word addresses
  localparam logic [8:0] WORD_ARB_ID       = 9'h000;
  localparam logic [8:0] WORD_ARB_INFO     = 9'h001;
  localparam logic [8:0] WORD_IRQ_STATUS   = 9'h004;
  localparam logic [8:0] WORD_IRQ_ENABLE   = 9'h005;
  localparam logic [8:0] WORD_WRITE_INDEX  = 9'h008;
  localparam logic [8:0] WORD_READ_INDEX   = 9'h009;
  localparam logic [8:0] WORD_OVERFLOW     = 9'h00A;
  localparam logic [8:0] WORD_HOST_STALL   = 9'h00C;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP,
    LOG,
    FEED
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        command_write;
  logic [15:2] command_addr;
  logic [31:0] command_wdata;
  logic        request_new;

  // The slave's request registers are on axil_clk. They are stable from the
  // toggle until the response, so one clk period is enough to capture them.
  assign request_new = (request_toggle != request_seen) && !slave_reset && (state == IDLE);

  // A reset of the slave alone returns its toggle to zero, so the seen copy
  // follows it. An access already in flight still completes.
  always_ff @(posedge clk) begin
    if (reset || slave_reset)
      request_seen <= 1'b0;
    else if (request_new)
      request_seen <= request_toggle;
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       top_region;
  logic       top_mapped;
  logic       log_region;
  logic [3:0] feed_hit;
  logic [8:0] top_word;

  assign top_word   = command_addr[10:2];
  assign top_region = command_addr[15:11] == 5'd0;
  assign log_region = command_addr[15:10] == 6'b000010;

  always_comb begin
    for (int feed = 0; feed < 4; feed++) begin
      feed_hit[feed] = command_addr[15:12] == 4'(feed + 1);
    end
  end

  always_comb begin
    case (top_word)
      WORD_ARB_ID,
      WORD_ARB_INFO,
      WORD_IRQ_STATUS,
      WORD_IRQ_ENABLE,
      WORD_WRITE_INDEX,
      WORD_READ_INDEX,
      WORD_OVERFLOW,
      WORD_HOST_STALL: top_mapped = top_region;
      default:         top_mapped = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [3:0] feed_select;
  logic [2:0] feed_step;
  logic       feed_done;
  logic [3:0] issue;
  logic       log_access_done;
  logic       unmapped;

  assign unmapped        = !top_mapped && !log_region && (feed_hit == 4'd0);
  assign log_access_done = command_write || log_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      feed_select <= 4'd0;
      feed_step   <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_new)
            state <= DECODE;
        end
        DECODE: begin
          if (top_mapped)
            state <= TOP;
          else if (log_region)
            state <= LOG;
          else if (feed_hit != 4'd0)
            state <= FEED;
          else
            state <= IDLE;
          feed_select <= feed_hit;
          feed_step   <= 3'd0;
        end
        TOP: begin
          state <= IDLE;
        end
        LOG: begin
          if (log_access_done)
            state <= IDLE;
        end
        FEED: begin
          if (feed_step != 3'd7)
            feed_step <= feed_step + 3'd1;
          if (feed_done) begin
            state       <= IDLE;
            feed_select <= 4'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // ---------------------------------------------------------------------------
  // Feed access
  // ---------------------------------------------------------------------------

  // Wake is up from the first FEED cycle. The request leaves the station two
  // cycles later, which gives the partition's gate its two cycles of notice.
  assign access_wake = feed_select;

  always_comb begin
    for (int feed = 0; feed < 4; feed++) begin
      issue[feed] = (state == FEED) && (feed_step == 3'd1) && feed_select[feed];
    end
  end

  // Spine stations, request and response
  logic [3:0]       ack_station;
  logic [3:0]       err_station;
  logic [3:0][31:0] rdata_station;
  logic             feed_err;
  logic [31:0]      feed_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req     <= 4'd0;
      ack_station <= 4'd0;
    end else begin
      cfg_req     <= issue;
      ack_station <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int feed = 0; feed < 4; feed++) begin
      if (issue[feed]) begin
        cfg_write[feed] <= command_write;
        cfg_addr[feed]  <= command_addr[11:2];
        cfg_wdata[feed] <= command_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int feed = 0; feed < 4; feed++) begin
      if (cfg_ack[feed]) begin
        err_station[feed]   <= cfg_err[feed];
        rdata_station[feed] <= cfg_rdata[feed];
      end
    end
  end

  assign feed_done = (state == FEED) && ((ack_station & feed_select) != 4'd0);

  always_comb begin
    feed_err   = 1'b0;
    feed_rdata = 32'd0;
    for (int feed = 0; feed < 4; feed++) begin
      if (feed_select[feed]) begin
        feed_err   = feed_err | err_station[feed];
        feed_rdata = feed_rdata | rdata_station[feed];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gap log access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      log_read_start <= 1'b0;
    else
      log_read_start <= (state == DECODE) && !top_mapped && log_region && !command_write;
  end

  assign log_read_word = command_addr[9:2];

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  logic [1:0]  irq_enable;
  logic [31:0] host_stall_cycles;
  logic [31:0] top_rdata;
  logic        top_write;

  assign top_write = (state == TOP) && command_write;

  always_ff @(posedge clk) begin
    if (reset)
      irq_enable <= 2'd0;
    else if (top_write && (top_word == WORD_IRQ_ENABLE))
      irq_enable <= command_wdata[1:0];
  end

  // The counter is split in halves. The carry into the upper half is
  // registered one cycle ahead, so both halves step on the same edge.
  logic stall_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_stall_cycles <= 32'd0;
      stall_carry       <= 1'b0;
    end else if (host_stall) begin
      host_stall_cycles[15:0] <= host_stall_cycles[15:0] + 16'd1;
      stall_carry             <= host_stall_cycles[15:0] == 16'hFFFE;
      if (stall_carry)
        host_stall_cycles[31:16] <= host_stall_cycles[31:16] + 16'd1;
    end
  end

  assign read_index_write = top_write && (top_word == WORD_READ_INDEX);
  assign read_index_value = command_wdata[7:0];
  assign overflow_clear   = top_write && (top_word == WORD_IRQ_STATUS) && command_wdata[1];

  always_comb begin
    case (top_word)
      WORD_ARB_ID:      top_rdata = ARB_ID_VALUE;
      WORD_ARB_INFO:    top_rdata = ARB_INFO_VALUE;
      WORD_IRQ_STATUS:  top_rdata = {30'd0, overflow_flag, log_not_empty};
      WORD_IRQ_ENABLE:  top_rdata = {30'd0, irq_enable};
      WORD_WRITE_INDEX: top_rdata = {24'd0, write_index};
      WORD_READ_INDEX:  top_rdata = {24'd0, read_index};
      WORD_OVERFLOW:    top_rdata = overflow_count;
      WORD_HOST_STALL:  top_rdata = host_stall_cycles;
      default:          top_rdata = 32'd0;
    endcase
  end

  // Interrupt, level
  always_ff @(posedge clk) begin
    if (reset)
      irq <= 1'b0;
    else
      irq <= ({overflow_flag, log_not_empty} & irq_enable) != 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic        respond;
  logic        respond_error;
  logic [31:0] respond_rdata;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_rdata = 32'd0;
    case (state)
      DECODE: begin
        respond       = unmapped;
        respond_error = 1'b1;
      end
      TOP: begin
        respond       = 1'b1;
        respond_rdata = command_write ? 32'd0 : top_rdata;
      end
      LOG: begin
        respond       = log_access_done;
        respond_rdata = command_write ? 32'd0 : log_read_data;
      end
      FEED: begin
        respond       = feed_done;
        respond_error = feed_err;
        respond_rdata = feed_err ? 32'd0 : feed_rdata;
      end
      default: begin
        respond       = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      response_toggle <= 1'b0;
    else if (respond)
      response_toggle <= !response_toggle;
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      response_error <= respond_error;
      response_rdata <= respond_rdata;
    end
  end

endmodule
