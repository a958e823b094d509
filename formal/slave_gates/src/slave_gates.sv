// -----------------------------------------------------------------------------
// slave_gates.sv : proof of the slave gates' two-cycle paths
// -----------------------------------------------------------------------------

// Every register of clock_reset starts at any value, as at power-up, and
// both reset inputs are free. scan_en is low, as the functional mode holds.
module slave_gates (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n
);

  logic       axil_clk;
  logic       axil_clk_out;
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
    .scan_en           (1'b0),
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

  // History of the gates and the divided clock
  logic       started;
  logic       cleared;
  logic [1:0] gates_before;
  logic       level_before;
  logic       moved_off_rise;
  logic       rose;
  logic       moved;

  initial begin
    started        = 1'b0;
    cleared        = 1'b0;
    moved_off_rise = 1'b0;
  end

  assign rose  = started && !level_before && axil_clk;
  assign moved = started && ({slave_ready_gate, slave_answer_gate} != gates_before);

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    gates_before   <= {slave_ready_gate, slave_answer_gate};
    level_before   <= axil_clk;
    moved_off_rise <= cleared && moved && !rose;
    if (u_clock_reset.divider_clear)
      cleared <= 1'b1;
  end

  // The copy of the divider's register equals it once the divider has been
  // cleared, and a gate that moved at an edge where axil_clk did not rise
  // sees no rise at the next edge.
  always_comb begin
    if (cleared)
      assert (u_clock_reset.axil_phase == u_clock_reset.u_divider.phase);
    if (moved_off_rise)
      assert (!rose);
  end

  // A power-up reset clears the divider
  always_comb begin
    if (!started)
      assume (!rst_n);
  end

endmodule
