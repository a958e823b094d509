// -----------------------------------------------------------------------------
// clock_divider.sv : divide-by-2 clock generator
// -----------------------------------------------------------------------------

// The divided clock is taken from a register so that it has no glitch. The
// clear is blocked while scan_en is high, so shifted reset bits cannot remove
// edges of the divided clock.
module clock_divider (
  input  logic clk,
  input  logic clear,
  input  logic scan_en,
  output logic divided_clk
);

  logic phase;

  always_ff @(posedge clk) begin
    if (clear && !scan_en)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // The generated clock is defined on this buffer's output, not on the
  // register, because the tree builder fails on a clock defined there.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (phase),
    .Y (divided_clk)
  );

endmodule
