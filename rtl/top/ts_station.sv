// -----------------------------------------------------------------------------
// ts_station.sv : timestamp registers at the pins and in the spine
// -----------------------------------------------------------------------------

module ts_station (
  input  logic             clk,
  input  logic             reset,
  input  logic [47:0]      ts_value,
  output logic [3:0][47:0] feed_ts_value
);

  // ---------------------------------------------------------------------------
  // Pin stage
  // ---------------------------------------------------------------------------

  logic [47:0] pin_value;

  always_ff @(posedge clk) begin
    pin_value <= ts_value;
  end

  // ---------------------------------------------------------------------------
  // Spine stage, one copy beside each partition
  // ---------------------------------------------------------------------------

  // Bits 47:8 of the copies are loaded only when they change, which keeps
  // most of the station's clock still. They are also loaded during reset so
  // that the compare starts from a known value.
  logic [3:0][7:0]  copy_low;
  logic [3:0][39:0] copy_high;
  logic             high_change;

  assign high_change = reset || (pin_value[47:8] != copy_high[0]);

  always_ff @(posedge clk) begin
    copy_low <= {4{pin_value[7:0]}};
  end

  always_ff @(posedge clk) begin
    if (high_change)
      copy_high <= {4{pin_value[47:8]}};
  end

  always_comb begin
    for (int feed = 0; feed < 4; feed++) begin
      feed_ts_value[feed] = {copy_high[feed], copy_low[feed]};
    end
  end

endmodule
