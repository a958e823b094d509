// -----------------------------------------------------------------------------
// line_station.sv : two line register stages and partition wake
// -----------------------------------------------------------------------------

module line_station (
  input  logic        clk,
  input  logic        reset,

  input  logic [63:0] pin_a_tdata,
  input  logic [7:0]  pin_a_tkeep,
  input  logic        pin_a_tvalid,
  input  logic        pin_a_tlast,
  input  logic [63:0] pin_b_tdata,
  input  logic [7:0]  pin_b_tkeep,
  input  logic        pin_b_tvalid,
  input  logic        pin_b_tlast,

  input  logic        access_wake,

  output logic [63:0] feed_a_tdata,
  output logic [7:0]  feed_a_tkeep,
  output logic        feed_a_tvalid,
  output logic        feed_a_tlast,
  output logic [63:0] feed_b_tdata,
  output logic [7:0]  feed_b_tkeep,
  output logic        feed_b_tvalid,
  output logic        feed_b_tlast,

  output logic        wake
);

  // ---------------------------------------------------------------------------
  // First stage, beside the west pins
  // ---------------------------------------------------------------------------

  logic [63:0] first_a_tdata;
  logic [7:0]  first_a_tkeep;
  logic        first_a_tvalid;
  logic        first_a_tlast;
  logic [63:0] first_b_tdata;
  logic [7:0]  first_b_tkeep;
  logic        first_b_tvalid;
  logic        first_b_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_a_tvalid <= 1'b0;
      first_b_tvalid <= 1'b0;
    end else begin
      first_a_tvalid <= pin_a_tvalid;
      first_b_tvalid <= pin_b_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_a_tvalid) begin
      first_a_tdata <= pin_a_tdata;
      first_a_tkeep <= pin_a_tkeep;
      first_a_tlast <= pin_a_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_b_tvalid) begin
      first_b_tdata <= pin_b_tdata;
      first_b_tkeep <= pin_b_tkeep;
      first_b_tlast <= pin_b_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Second stage, beside the partition
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_a_tvalid <= 1'b0;
      feed_b_tvalid <= 1'b0;
    end else begin
      feed_a_tvalid <= first_a_tvalid;
      feed_b_tvalid <= first_b_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_a_tvalid) begin
      feed_a_tdata <= first_a_tdata;
      feed_a_tkeep <= first_a_tkeep;
      feed_a_tlast <= first_a_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (first_b_tvalid) begin
      feed_b_tdata <= first_b_tdata;
      feed_b_tkeep <= first_b_tkeep;
      feed_b_tlast <= first_b_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Wake
  // ---------------------------------------------------------------------------

  // Taken from the first stage so that the partition's gate enable register
  // sees it one cycle before the beat reaches the partition's port.
  assign wake = first_a_tvalid || first_b_tvalid || access_wake;

endmodule
