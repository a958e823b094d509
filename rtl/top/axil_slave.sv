// -----------------------------------------------------------------------------
// axil_slave.sv : AXI4-Lite slave on axil_clk
// -----------------------------------------------------------------------------

module axil_slave (
  input  logic        axil_clk,
  input  logic        slave_reset,
  input  logic        flag_reset,
  input  logic        ready_gate,
  input  logic        answer_gate,

  // AXI4-Lite
  input  logic [15:2] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:2] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        axil_irq,

  // Register bus
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        hub_busy,
  input  logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    OFFER_READ,
    OFFER_WRITE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   read_ready;
  logic   write_ready;
  logic   read_answer;
  logic   write_answer;
  logic   interrupt;
  logic   holding;
  logic   response_seen;
  logic   error;
  logic   read_taken;
  logic   write_taken;
  logic   read_answered;
  logic   write_answered;
  logic   strobe_error;
  logic   pending_read;
  logic   pending_write;

  // Readies are low under either reset and valids under the AXI4-Lite
  // reset, including a power-up reset that axil_clk never sampled.
  assign axil_awready = write_ready && !ready_gate;
  assign axil_wready  = write_ready && !ready_gate;
  assign axil_arready = read_ready && !ready_gate;
  assign axil_bvalid  = write_answer && !answer_gate;
  assign axil_rvalid  = read_answer && !answer_gate;
  assign axil_irq     = interrupt && !ready_gate;
  assign axil_bresp   = {error, 1'b0};
  assign axil_rresp   = {error, 1'b0};

  assign read_taken     = axil_arvalid && axil_arready;
  assign write_taken    = axil_awvalid && axil_wvalid && write_ready;
  assign read_answered  = axil_rvalid && axil_rready;
  assign write_answered = axil_bvalid && axil_bready;
  assign strobe_error   = axil_wstrb != 4'hF;

  // ---------------------------------------------------------------------------
  // Pending-access flags
  // ---------------------------------------------------------------------------

  // A transfer is recorded even on the edge that resets the slave, because
  // the master has seen it complete. Only an AXI4-Lite reset forgets it.
  always_ff @(posedge axil_clk) begin
    if (flag_reset) begin
      pending_read  <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      if (read_taken)
        pending_read <= 1'b1;
      else if (read_answered)
        pending_read <= 1'b0;
      if (write_taken)
        pending_write <= 1'b1;
      else if (write_answered)
        pending_write <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel control
  // ---------------------------------------------------------------------------

  // A response offered when a core reset alone arrives stays offered until
  // the master takes it, because the master is not reset with the core.
  assign holding = !flag_reset && (state == WRITE_RESPONSE || state == READ_RESPONSE);

  // Readies are raised one cycle after the valids are seen. Only one channel
  // is offered at a time, so a read and a write never both complete, and the
  // read is offered first.
  always_ff @(posedge axil_clk) begin
    if (slave_reset && !holding) begin
      state        <= IDLE;
      read_ready   <= 1'b0;
      write_ready  <= 1'b0;
      write_answer <= 1'b0;
      read_answer  <= 1'b0;
      error        <= 1'b0;
    end else if (slave_reset) begin
      if (write_answered) begin
        state        <= IDLE;
        write_answer <= 1'b0;
      end
      if (read_answered) begin
        state       <= IDLE;
        read_answer <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (pending_read) begin
            state       <= READ_RESPONSE;
            read_answer <= 1'b1;
            error       <= 1'b1;
          end else if (pending_write) begin
            state        <= WRITE_RESPONSE;
            write_answer <= 1'b1;
            error        <= 1'b1;
          end else if (!hub_busy && axil_arvalid) begin
            state      <= OFFER_READ;
            read_ready <= 1'b1;
          end else if (!hub_busy && axil_awvalid && axil_wvalid) begin
            state       <= OFFER_WRITE;
            write_ready <= 1'b1;
          end
        end
        OFFER_READ: begin
          read_ready <= 1'b0;
          if (read_taken)
            state <= WAIT;
          else
            state <= IDLE;
        end
        OFFER_WRITE: begin
          write_ready <= 1'b0;
          if (write_taken && strobe_error) begin
            state        <= WRITE_RESPONSE;
            write_answer <= 1'b1;
            error        <= 1'b1;
          end else if (write_taken) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (response_toggle != response_seen) begin
            error <= response_error;
            if (request_write) begin
              state        <= WRITE_RESPONSE;
              write_answer <= 1'b1;
            end else begin
              state       <= READ_RESPONSE;
              read_answer <= 1'b1;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (axil_bready) begin
            state        <= IDLE;
            write_answer <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (axil_rready) begin
            state       <= IDLE;
            read_answer <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus request
  // ---------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (slave_reset)
      request_toggle <= 1'b0;
    else if ((state == OFFER_READ && read_taken) || (state == OFFER_WRITE && write_taken && !strobe_error))
      request_toggle <= !request_toggle;
  end

  always_ff @(posedge axil_clk) begin
    if (state == OFFER_READ && read_taken) begin
      request_write <= 1'b0;
      request_addr  <= axil_araddr;
    end else if (state == OFFER_WRITE && write_taken) begin
      request_write <= 1'b1;
      request_addr  <= axil_awaddr;
      request_wdata <= axil_wdata;
    end
  end

  // The seen copy follows the hub while no access waits, so a response that
  // completes after a reset of the slave alone is never taken as new.
  always_ff @(posedge axil_clk) begin
    if (state != WAIT || response_toggle != response_seen)
      response_seen <= response_toggle;
  end

  // ---------------------------------------------------------------------------
  // Read data and interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (flag_reset)
      axil_rdata <= 32'd0;
    else if (state == IDLE && pending_read)
      axil_rdata <= 32'd0;
    else if (state == WAIT && response_toggle != response_seen)
      axil_rdata <= response_rdata;
  end

  always_ff @(posedge axil_clk) begin
    if (slave_reset)
      interrupt <= 1'b0;
    else
      interrupt <= irq;
  end

endmodule
