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

  // wake leads the first beat or request by two cycles, and the gate passes
  // an edge one cycle after its enable register, so wake is held for two
  // cycles until the input registers report busy themselves.
  always_ff @(posedge clk) begin
    wake_q     <= wake;
    wake_hold  <= wake_q;
    reset_tail <= !rst_n;
    open_q     <= wake_q || wake_hold || busy || !rst_n || reset_tail;
  end

  // The reset term also bypasses the register, so a reset of a single cycle
  // still reaches the gated flops.
  logic enable;

  assign enable = open_q || !rst_n;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
