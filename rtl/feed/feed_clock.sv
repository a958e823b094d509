// -----------------------------------------------------------------------------
// feed_clock.sv : partition root clock gate and wake logic
// -----------------------------------------------------------------------------

module feed_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic busy,
  input  logic scan_en,
  output logic gated_clk
);

  // Ungated decision registers
  logic wake_q;
  logic wake_hold;
  logic reset_tail;
  logic open_q;

  // wake is held for two cycles, until the input registers report busy
  // themselves.
  always_ff @(posedge clk) begin
    wake_q     <= wake;
    wake_hold  <= wake_q;
    reset_tail <= !rst_n;
    open_q     <= wake_q || wake_hold || busy || !rst_n || reset_tail;
  end

  // wake_q and the reset also bypass the open register. wake reaches the
  // partition one cycle before the first beat, so only a registered wake can
  // open the gate in time for the edge that captures that beat.
  logic enable;

  assign enable = open_q || wake_q || !rst_n;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
