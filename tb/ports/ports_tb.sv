// -----------------------------------------------------------------------------
// ports_tb.sv : four-state check that every output of the top is driven
// -----------------------------------------------------------------------------

// Every bit of every output of arb_top must be driven at every sample point:
// a bit that reads z floats. A two-state simulation shows a floating bit as
// 0, which is what the RTL gives on scan_out, so only a four-state run can
// tell an undriven scan output from a tied one. With +scan_low the scan
// outputs must also read low at every sample point, as the interface
// specification's Scan section states for the RTL, where the partitions tie
// their scan outputs low and the top wires each chain through the four of
// them; the netlists' chains end in flops, and take only the first check.
//
// The run holds both resets for RESET_CYCLES, runs idle, then raises scan_en
// and shifts random bits into every chain for SHIFT_CYCLES, and runs idle
// again. Samples are taken at each falling clk edge from cycle 1 to the end.
// The instance and the column helper repeat those of tb/xprop and tb/scan,
// which are kept as locked copies and so share no file with this bench.

`timescale 1ns/1ps

module ports_tb;

  localparam real PERIOD       = 1.0;
  localparam int  RESET_CYCLES = 32;
  localparam int  IDLE_CYCLES  = 64;
  localparam int  SHIFT_CYCLES = 64;
  localparam int  LAST_CYCLE   = RESET_CYCLES + 2 * IDLE_CYCLES + SHIFT_CYCLES;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [511:0] host_tdata;
  logic [63:0]  host_tkeep;
  logic         host_tvalid;
  logic [47:0]  ts_value;
  logic         axil_clk_out;
  logic         axil_awready;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_irq;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  arb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .line0_a_tdata  (64'd0),
    .line0_a_tkeep  (8'd0),
    .line0_a_tvalid (1'b0),
    .line0_a_tlast  (1'b0),
    .line0_b_tdata  (64'd0),
    .line0_b_tkeep  (8'd0),
    .line0_b_tvalid (1'b0),
    .line0_b_tlast  (1'b0),
    .line1_a_tdata  (64'd0),
    .line1_a_tkeep  (8'd0),
    .line1_a_tvalid (1'b0),
    .line1_a_tlast  (1'b0),
    .line1_b_tdata  (64'd0),
    .line1_b_tkeep  (8'd0),
    .line1_b_tvalid (1'b0),
    .line1_b_tlast  (1'b0),
    .line2_a_tdata  (64'd0),
    .line2_a_tkeep  (8'd0),
    .line2_a_tvalid (1'b0),
    .line2_a_tlast  (1'b0),
    .line2_b_tdata  (64'd0),
    .line2_b_tkeep  (8'd0),
    .line2_b_tvalid (1'b0),
    .line2_b_tlast  (1'b0),
    .line3_a_tdata  (64'd0),
    .line3_a_tkeep  (8'd0),
    .line3_a_tvalid (1'b0),
    .line3_a_tlast  (1'b0),
    .line3_b_tdata  (64'd0),
    .line3_b_tkeep  (8'd0),
    .line3_b_tvalid (1'b0),
    .line3_b_tlast  (1'b0),
    .host_tdata     (host_tdata),
    .host_tkeep     (host_tkeep),
    .host_tvalid    (host_tvalid),
    .host_tready    (1'b1),
    .ts_value       (ts_value),
    .axil_clk_out   (axil_clk_out),
    .axil_awaddr    (16'd0),
    .axil_awvalid   (1'b0),
    .axil_awready   (axil_awready),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'hf),
    .axil_wvalid    (1'b0),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_araddr    (16'd0),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b1),
    .axil_irq       (axil_irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clock, timestamp and inputs
  // ===========================================================================

  int cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      if (clk)
        cycle++;
    end
  end

  always @(posedge clk)
    ts_value <= (cycle < 2) ? 48'd0 : ts_value + 48'd1;

  // The inputs change a quarter period after each rising edge, from the
  // cycle counter alone.
  always @(posedge clk) begin
    #(PERIOD / 4.0);
    rst_n      <= (cycle > RESET_CYCLES);
    axil_rst_n <= (cycle > RESET_CYCLES);
    scan_en    <= (cycle > RESET_CYCLES + IDLE_CYCLES) && (cycle <= RESET_CYCLES + IDLE_CYCLES + SHIFT_CYCLES);
    scan_in    <= 9'($urandom);
  end

  initial begin
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 9'd0;
    ts_value   = 48'd0;
  end

  // ===========================================================================
  // Output watch
  // ===========================================================================

  localparam int PORTS = 14;

  string names [PORTS] = '{
    "host_tdata", "host_tkeep", "host_tvalid", "axil_clk_out",
    "axil_awready", "axil_wready", "axil_bresp", "axil_bvalid",
    "axil_arready", "axil_rdata", "axil_rresp", "axil_rvalid",
    "axil_irq", "scan_out"};
  int widths [PORTS] = '{512, 64, 1, 1, 1, 1, 2, 1, 1, 32, 2, 1, 1, 9};

  int   floating [PORTS];
  int   first    [PORTS];
  int   samples;
  int   scan_samples;
  int   scan_not_low;
  int   scan_first;
  int   shift_samples;
  logic scan_low;

  initial begin
    samples       = 0;
    scan_samples  = 0;
    scan_not_low  = 0;
    scan_first    = -1;
    shift_samples = 0;
    scan_low      = $test$plusargs("scan_low");
    for (int k = 0; k < PORTS; k++) begin
      floating[k] = 0;
      first[k]    = -1;
    end
  end

  // The bits of a value, of the given width, that read z
  function automatic int z_bits(logic [511:0] value, int width);
    int count;
    count = 0;
    for (int b = 0; b < width; b++)
      if (value[b] === 1'bz)
        count++;
    return count;
  endfunction

  function automatic void note(int k, int count, int at);
    if (count > 0) begin
      floating[k] += count;
      if (first[k] < 0)
        first[k] = at;
    end
  endfunction

  // The window is read from the cycle counter once on entry, since Icarus
  // may run other processes at a function call inside this block.
  int at;

  always @(negedge clk) begin
    at = cycle;
    if (at >= 1 && at <= LAST_CYCLE) begin
      samples++;
      if (scan_en === 1'b1)
        shift_samples++;
      note(0, z_bits(host_tdata, widths[0]), at);
      note(1, z_bits(host_tkeep, widths[1]), at);
      note(2, z_bits(host_tvalid, widths[2]), at);
      note(3, z_bits(axil_clk_out, widths[3]), at);
      note(4, z_bits(axil_awready, widths[4]), at);
      note(5, z_bits(axil_wready, widths[5]), at);
      note(6, z_bits(axil_bresp, widths[6]), at);
      note(7, z_bits(axil_bvalid, widths[7]), at);
      note(8, z_bits(axil_arready, widths[8]), at);
      note(9, z_bits(axil_rdata, widths[9]), at);
      note(10, z_bits(axil_rresp, widths[10]), at);
      note(11, z_bits(axil_rvalid, widths[11]), at);
      note(12, z_bits(axil_irq, widths[12]), at);
      note(13, z_bits(scan_out, widths[13]), at);
      if (scan_low) begin
        scan_samples++;
        if (scan_out !== 9'd0) begin
          scan_not_low++;
          if (scan_first < 0)
            scan_first = at;
        end
      end
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  function automatic string column(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  int    failures;
  int    bits;
  string first_text;

  initial begin
    failures = 0;
    bits     = 0;
    $display("ports: arb_top outputs from cycle 1 to %0d, resets released after cycle %0d, scan_en high from cycle %0d for %0d cycles%s",
             LAST_CYCLE, RESET_CYCLES, RESET_CYCLES + IDLE_CYCLES + 1, SHIFT_CYCLES,
             scan_low ? ", scan outputs to read low" : "");
    wait (cycle > LAST_CYCLE);
    @(negedge clk);

    $display("port                bits  floating bit-samples  first floating cycle");
    for (int k = 0; k < PORTS; k++) begin
      bits += widths[k];
      first_text = "-";
      if (first[k] >= 0)
        first_text = $sformatf("%0d", first[k]);
      $display("%s%s%s%s", column(names[k], 20), column($sformatf("%0d", widths[k]), 6),
               column($sformatf("%0d", floating[k]), 22), first_text);
      if (floating[k])
        failures++;
    end
    $display("samples %0d of %0d output bits, %0d of them with scan_en high", samples, bits, shift_samples);
    if (shift_samples != SHIFT_CYCLES) begin
      $display("ports: scan_en was high in %0d samples, expected %0d", shift_samples, SHIFT_CYCLES);
      failures++;
    end
    if (scan_low) begin
      if (scan_not_low) begin
        $display("ports: scan_out not low in %0d of %0d samples, first in cycle %0d", scan_not_low,
                 scan_samples, scan_first);
        failures++;
      end else begin
        $display("ports: scan_out low in %0d samples", scan_samples);
      end
    end

    if (failures)
      $display("ports: FAIL, %0d findings", failures);
    else
      $display("ports: PASS, %0d output bits driven in %0d samples", bits, samples);
    $finish;
  end

endmodule
