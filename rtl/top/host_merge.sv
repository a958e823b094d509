// -----------------------------------------------------------------------------
// host_merge.sv : four staging lanes into the 512-bit host stream
// -----------------------------------------------------------------------------

module host_merge (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [3:0]            lane_valid,
  input  logic [3:0][127:0]     lane_data,
  output logic                  lane_ready,

  output logic [511:0]          host_tdata,
  output logic [63:0]           host_tkeep,
  output logic                  host_tvalid,
  input  logic                  host_tready,

  output logic                  host_stall
);

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  logic                  beat_valid;
  logic [3:0][127:0]     beat_data;

  assign beat_valid = |lane_valid;

  // Empty lanes carry zero
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_data[lane] = lane_valid[lane] ? lane_data[lane] : 128'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------

  // host_tready arrives late in the cycle, so it only loads the output
  // register. The lanes see the registered ready of the skid register.
  logic              skid_valid;
  logic [3:0]        skid_keep;
  logic [3:0][127:0] skid_data;
  logic [3:0]        main_keep;
  logic [3:0][127:0] main_data;
  logic              take;
  logic              main_free;
  logic              main_load;

  assign lane_ready = !skid_valid;
  assign take       = beat_valid && !skid_valid;
  assign main_free  = !host_tvalid || host_tready;
  assign main_load  = main_free && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (reset) begin
      host_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (main_free) begin
      host_tvalid <= skid_valid || take;
      skid_valid  <= 1'b0;
    end else if (take) begin
      skid_valid  <= 1'b1;
    end
  end

  // Keep is reset so that no lane is marked before the first beat
  always_ff @(posedge clk) begin
    if (reset)
      main_keep <= 4'd0;
    else if (main_load)
      main_keep <= skid_valid ? skid_keep : lane_valid;
  end

  // The output data register is clocked by a gate of its own whose enable
  // leaves out host_tready: the port arrives late in the cycle and has no
  // time to reach a gate's enable. Behind the gate, main_free selects between
  // the new beat and the held one, so host_tready only reaches the data
  // inputs. Synthesis keeps these flops out of its clock gating, which would
  // otherwise fold main_free back into a gate of its own.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (skid_valid || take),
    .test_enable (1'b0),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (main_free)
      main_data <= skid_valid ? skid_data : beat_data;
  end

  // The skid register takes every accepted beat and is only marked valid
  // under a stall, which keeps host_tready off its load enable.
  always_ff @(posedge clk) begin
    if (take) begin
      skid_keep <= lane_valid;
      skid_data <= beat_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Host ports
  // ---------------------------------------------------------------------------

  assign host_tdata = main_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      host_tkeep[16*lane +: 16] = {16{main_keep[lane]}};
    end
  end

  // Stall cycles for HOST_STALL_CYCLES
  always_ff @(posedge clk) begin
    if (reset)
      host_stall <= 1'b0;
    else
      host_stall <= host_tvalid && !host_tready;
  end

endmodule
